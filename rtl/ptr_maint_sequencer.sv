// Core side of the slot command: maintenance transfers to one bank and collection of its responses.
module ptr_maint_sequencer
  import ptr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         axi_rst_n,        // AXI reset, sampled directly

  // SLOT COMMAND HANDSHAKE
  input  logic                         cmd_request,
  input  logic [SLOT_W-1:0]            cmd_slot,
  input  logic [2:0]                   cmd_code,
  input  logic [127:0]                 cmd_positions,
  input  logic [59:0]                  cmd_limits,
  input  logic [3:0]                   cmd_check,
  output logic                         cmd_ack,
  output logic [127:0]                 read_positions,
  output logic [63:0]                  read_limit_word,

  // BANK MAINTENANCE PORTS
  output logic [NUM_BANKS-1:0]         maint_valid,
  output logic [2:0]                   maint_op,
  output logic                         maint_sub_bank,
  output logic [ROW_W-1:0]             maint_row,
  output logic [63:0]                  maint_data,
  input  logic [NUM_BANKS-1:0]         maint_resp_valid,
  input  logic [NUM_BANKS-1:0]         maint_resp_last,
  input  logic [NUM_BANKS-1:0][63:0]   maint_resp_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK
  } state_t;

  state_t      state;
  logic        aborted;
  logic [1:0]  beat;
  logic        response_valid;
  logic        response_last;
  logic [63:0] response_any;
  logic [63:0] response_data;
  logic        start;
  logic        second_beat;
  logic [2:0]  first_op;
  logic [63:0] first_data;

  // RESPONSE REGISTER
  // Only the addressed bank answers, and the others are masked by their own valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_last <= 1'b0;
    end else begin
      response_valid <= |maint_resp_valid;
      response_last <= |(maint_resp_valid & maint_resp_last);
    end
  end

  always_comb begin
    response_any = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (maint_resp_valid[bank])
        response_any = response_any | maint_resp_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    response_data <= response_any;
  end

  // FIRST TRANSFER OF A COMMAND
  always_comb begin
    case (cmd_code)
      CMD_LOAD_LIMITS: begin
        first_op = MAINT_LIMIT_LOAD;
        first_data = {4'd0, cmd_limits};
      end
      CMD_LOAD_LIMIT_RAW: begin
        first_op = MAINT_LIMIT_RAW;
        first_data = {cmd_check, cmd_limits};
      end
      CMD_LOAD_POSITIONS: begin
        first_op = MAINT_POS_LOW;
        first_data = cmd_positions[63:0];
      end
      default: begin
        first_op = MAINT_READ;
        first_data = '0;
      end
    endcase
  end

  assign start = state == IDLE && cmd_request && axi_rst_n;
  assign second_beat = state == WAIT && response_valid && response_last && maint_op == MAINT_POS_LOW && !aborted && axi_rst_n;

  // SEQUENCE
  // An AXI reset stops the command before its next transfer, so a position load is never half written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      beat <= '0;
      maint_valid <= '0;
    end else begin
      maint_valid <= '0;
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          beat <= '0;
          if (start) begin
            state <= WAIT;
            maint_valid[slot_bank(cmd_slot)] <= 1'b1;
          end
        end
        WAIT: begin
          if (!axi_rst_n)
            aborted <= 1'b1;
          if (response_valid)
            beat <= beat + 2'd1;
          if (second_beat)
            maint_valid[slot_bank(cmd_slot)] <= 1'b1;
          else if (response_valid && response_last)
            state <= aborted || !axi_rst_n ? IDLE : ACK;
        end
        default: begin
          if (!cmd_request || !axi_rst_n)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      maint_op <= first_op;
      maint_sub_bank <= slot_sub_bank(cmd_slot);
      maint_row <= slot_row(cmd_slot);
      maint_data <= first_data;
    end else if (second_beat) begin
      maint_op <= MAINT_POS_HIGH;
      maint_data <= cmd_positions[127:64];
    end
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (state == WAIT && response_valid) begin
      case (beat)
        2'd0:    read_positions[63:0] <= response_data;
        2'd1:    read_positions[127:64] <= response_data;
        default: read_limit_word <= response_data;
      endcase
    end
  end

  assign cmd_ack = state == ACK;

endmodule
