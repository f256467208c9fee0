// Maintenance command register of the bank and its response beats.
module ptr_bank_maint
  import ptr_pkg::*;
#(
  parameter int STAMP_W = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [STAMP_W-1:0] now,

  // COMMAND
  input  logic               command_valid,
  input  logic [2:0]         command_op,
  input  logic               command_sub_bank,
  input  logic [ROW_W-1:0]   command_row,
  input  logic [63:0]        command_data,

  // ISSUE REQUEST
  output logic [1:0]         request_valid,  // per sub-bank
  output logic [STAMP_W-1:0] request_stamp,
  output logic [2:0]         request_op,
  output logic [ROW_W-1:0]   request_row,
  output logic [63:0]        request_word,   // limit word, or working buy and sell
  output logic [63:0]        position_low,   // filled long and short
  input  logic [1:0]         issue,

  // COMPLETION AT EXECUTE
  input  logic [1:0]         done,
  input  logic [1:0][127:0]  read_position,
  input  logic [1:0][63:0]   read_limits,

  // RESPONSE
  output logic               response_valid,
  output logic               response_last,
  output logic [63:0]        response_data
);

  logic               waiting;
  logic               sub_bank;
  logic               pipelined;           // the command needs an issue slot
  logic               finished;
  logic [127:0]       captured_position;
  logic [63:0]        captured_limits;
  logic [127:0]       read_rest;           // positions high, then limit word
  logic [1:0]         beats_left;

  // COMMAND REGISTER
  assign pipelined = command_op == MAINT_LIMIT_LOAD
                  || command_op == MAINT_LIMIT_RAW
                  || command_op == MAINT_POS_HIGH
                  || command_op == MAINT_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (command_valid) begin
      waiting <= pipelined;
    end else if (|issue) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      request_op <= command_op;
      sub_bank <= command_sub_bank;
      request_row <= command_row;
      request_stamp <= now;
    end
    if (command_valid && command_op == MAINT_LIMIT_LOAD) begin
      request_word <= {limit_parity(command_data[59:0]), command_data[59:0]};
    end else if (command_valid) begin
      request_word <= command_data;
    end
    if (command_valid && command_op == MAINT_POS_LOW) begin
      position_low <= command_data;
    end
  end

  assign request_valid[0] = waiting && !sub_bank;
  assign request_valid[1] = waiting && sub_bank;

  // RESPONSE
  // Commands that need no issue slot are answered at once with one beat.
  assign finished = |done;
  assign captured_position = done[1] ? read_position[1] : read_position[0];
  assign captured_limits = done[1] ? read_limits[1] : read_limits[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_last <= 1'b0;
      beats_left <= '0;
    end else if (command_valid && !pipelined) begin
      response_valid <= 1'b1;
      response_last <= 1'b1;
    end else if (finished && request_op == MAINT_READ) begin
      response_valid <= 1'b1;
      response_last <= 1'b0;
      beats_left <= 2'd2;
    end else if (finished) begin
      response_valid <= 1'b1;
      response_last <= 1'b1;
    end else if (beats_left != '0) begin
      response_valid <= 1'b1;
      response_last <= beats_left == 2'd1;
      beats_left <= beats_left - 1'b1;
    end else begin
      response_valid <= 1'b0;
      response_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finished && request_op == MAINT_READ) begin
      response_data <= captured_position[63:0];
      read_rest <= {captured_limits, captured_position[127:64]};
    end else if (command_valid || finished) begin
      response_data <= '0;
    end else if (beats_left == 2'd2) begin
      response_data <= read_rest[63:0];
    end else if (beats_left == 2'd1) begin
      response_data <= read_rest[127:64];
    end
  end

endmodule
