// AXI4-Lite slave on axi_clk with the control, status, alarm and slot data registers.
module ptr_axi_slave
  import ptr_pkg::*;
(
  input  logic         axi_clk,
  input  logic         pin_rst_n,            // raw AXI reset pin, for the response gate
  input  logic         early_rst_n,          // AXI reset, for the ready registers
  input  logic         rst_n,                // AXI reset, for the logic
  input  logic         core_gate_rst_n,      // core reset, two clk edges ahead of the core logic
  input  logic         core_rst_n,           // core reset of the handshake partners
  input  logic         scan_en,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // STATUS PINS
  output logic         sts_kill,
  output logic         sts_alarm,

  // SLOT COMMAND HANDSHAKE
  output logic         cmd_request,
  output logic [SLOT_W-1:0] cmd_slot,
  output logic [2:0]   cmd_code,
  output logic [127:0] cmd_positions,        // {working sell, working buy, filled short, filled long}
  output logic [59:0]  cmd_limits,           // {net, short, long}
  output logic [3:0]   cmd_check,
  input  logic         cmd_ack,
  input  logic [127:0] read_positions,
  input  logic [63:0]  read_limit_word,

  // COUNTER READ HANDSHAKE
  output logic         count_request,
  output logic [2:0]   count_index,
  input  logic         count_ack,
  input  logic [31:0]  count_value,

  // CONTROL TO THE CORE
  output logic         kill,
  input  logic [2:0]   alarm_event
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int NUM_DATA = 8;             // four position words, three limits, limit check

  logic        write_fire;
  logic        read_fire;
  logic        write_is_command;
  logic        read_is_counter;
  logic [31:0] slot_cmd_merged;
  logic        command_known;
  logic        command_done;
  logic        command_cut;
  logic        count_done;
  logic        count_cut;
  logic [2:0]  alarm;
  logic [2:0]  alarm_next;
  logic        bvalid;
  logic        rvalid;
  logic        responses_open;

  logic [31:0] data_word [NUM_DATA];
  logic [NUM_DATA-1:0] data_hit;
  logic [31:0] data_capture [NUM_DATA];
  logic [31:0] data_mask [NUM_DATA];
  logic        capture;
  logic [31:0] read_word;
  logic        read_mapped;

  // ADDRESS DECODE
  assign write_is_command = s_axi_awaddr == ADDR_SLOT_CMD;
  assign read_is_counter = s_axi_araddr[15:5] == ADDR_COUNTER[15:5] && s_axi_araddr[1:0] == 2'b00;

  // READY REGISTERS
  // A ready is raised for one cycle once a request is seen, so it can depend on the address, and is
  // held low for the core-side addresses while the core is in reset.
  // The gate takes the core reset two clk edges ahead of the core logic, because the handshake lands two
  // clk edges after this register.
  always_ff @(posedge axi_clk) begin
    if (!early_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !bvalid && !cmd_request && !cmd_ack
                       && (!write_is_command || core_gate_rst_n);
      s_axi_arready <= s_axi_arvalid && !s_axi_arready && !rvalid && !count_request && !count_ack
                       && (!read_is_counter || core_gate_rst_n);
    end
  end

  assign s_axi_wready = s_axi_awready;
  assign write_fire = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_fire = s_axi_arready && s_axi_arvalid;

  // SLOT COMMAND
  assign slot_cmd_merged = s_axi_wdata & strobe_mask(s_axi_wstrb) | {13'd0, cmd_code, 4'd0, cmd_slot} & ~strobe_mask(s_axi_wstrb);
  assign command_known = slot_cmd_merged[18:16] >= CMD_LOAD_LIMITS && slot_cmd_merged[18:16] <= CMD_READ_SLOT;

  // An acknowledge wins over a core reset seen in the same cycle, because the bank has done the command.
  assign command_done = cmd_request && cmd_ack;
  assign command_cut = cmd_request && !cmd_ack && !core_rst_n;
  assign count_done = count_request && count_ack;
  assign count_cut = count_request && !count_ack && !core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      cmd_request <= 1'b0;
      cmd_slot <= '0;
      cmd_code <= '0;
    end else begin
      if (write_fire && write_is_command) begin
        cmd_slot <= slot_cmd_merged[SLOT_W-1:0];
        cmd_code <= slot_cmd_merged[18:16];
      end
      if (write_fire && write_is_command && command_known)
        cmd_request <= 1'b1;
      else if (command_done || command_cut)
        cmd_request <= 1'b0;
    end
  end

  // RESPONSE GATE
  // The gate samples the raw reset pin, so that BVALID and RVALID fall at the first edge that samples it low, as AXI
  // requires, rather than three edges later with rst_n. At release early_rst_n keeps the gate shut, so a metastable
  // sample of the pin never reaches the outputs.
  always_ff @(posedge axi_clk) begin
    responses_open <= pin_rst_n && early_rst_n;
  end

  assign s_axi_bvalid = bvalid && responses_open;
  assign s_axi_rvalid = rvalid && responses_open;

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire && !(write_is_command && command_known)) begin
      bvalid <= 1'b1;
      s_axi_bresp <= write_mapped(s_axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
    end else if (command_done || command_cut) begin
      bvalid <= 1'b1;
      s_axi_bresp <= command_done ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      bvalid <= 1'b0;
    end
  end

  // CONTROL AND ALARM
  // A core reset sets the kill switch, and software must clear it after reloading the slots.
  always_ff @(posedge axi_clk) begin
    if (!rst_n || !core_rst_n)
      kill <= 1'b1;
    else if (write_fire && s_axi_awaddr == ADDR_CONTROL && s_axi_wstrb[0])
      kill <= s_axi_wdata[0];
  end

  always_comb begin
    alarm_next = alarm;
    if (write_fire && s_axi_awaddr == ADDR_ALARM && s_axi_wstrb[0])
      alarm_next = alarm & ~s_axi_wdata[2:0];
    alarm_next = alarm_next | alarm_event;
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      alarm <= '0;
      sts_alarm <= 1'b0;
    end else begin
      alarm <= alarm_next;
      sts_alarm <= |alarm_next;
    end
  end

  assign sts_kill = kill;

  // DATA REGISTERS
  // Word order: filled long, filled short, working buy, working sell, long, short, net, limit check.
  assign data_capture[0] = read_positions[31:0];
  assign data_capture[1] = read_positions[63:32];
  assign data_capture[2] = read_positions[95:64];
  assign data_capture[3] = read_positions[127:96];
  assign data_capture[4] = {12'd0, read_limit_word[19:0]};
  assign data_capture[5] = {12'd0, read_limit_word[39:20]};
  assign data_capture[6] = {12'd0, read_limit_word[59:40]};
  assign data_capture[7] = {28'd0, read_limit_word[63:60]};

  assign capture = command_done && cmd_code == CMD_READ_SLOT;

  for (genvar word = 0; word < NUM_DATA; word++) begin : g_data
    localparam logic [15:0] ADDRESS = word < 4 ? ADDR_POS_FL + 16'(4 * word) : ADDR_LIMIT_LONG + 16'(4 * (word - 4));
    logic        gated_clk;
    logic [31:0] value;

    assign data_mask[word] = word < 4 ? 32'hffff_ffff : word < 7 ? 32'h000f_ffff : 32'h0000_000f;
    assign data_hit[word] = write_fire && s_axi_awaddr == ADDRESS;

    ptr_clock_gate u_gate (
      .clk        (axi_clk),
      .enable     (data_hit[word] || capture || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        value <= '0;
      else if (capture)
        value <= data_capture[word];
      else
        value <= data_mask[word] & (s_axi_wdata & strobe_mask(s_axi_wstrb) | value & ~strobe_mask(s_axi_wstrb));
    end

    assign data_word[word] = value;
  end

  assign cmd_positions = {data_word[3], data_word[2], data_word[1], data_word[0]};
  assign cmd_limits = {data_word[6][QTY_W-1:0], data_word[5][QTY_W-1:0], data_word[4][QTY_W-1:0]};
  assign cmd_check = data_word[7][3:0];

  // READ DATA
  always_comb begin
    read_mapped = 1'b1;
    read_word = '0;
    case (s_axi_araddr)
      ADDR_CONTROL:     read_word = {31'd0, kill};
      ADDR_STATUS:      read_word = {29'd0, cmd_request, |alarm, !core_rst_n};
      ADDR_ALARM:       read_word = {29'd0, alarm};
      ADDR_SLOT_CMD:    read_word = {13'd0, cmd_code, 4'd0, cmd_slot};
      ADDR_POS_FL:      read_word = data_word[0];
      ADDR_POS_FS:      read_word = data_word[1];
      ADDR_POS_WB:      read_word = data_word[2];
      ADDR_POS_WS:      read_word = data_word[3];
      ADDR_LIMIT_LONG:  read_word = data_word[4];
      ADDR_LIMIT_SHORT: read_word = data_word[5];
      ADDR_LIMIT_NET:   read_word = data_word[6];
      ADDR_LIMIT_CHECK: read_word = data_word[7];
      default:          read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      count_request <= 1'b0;
      count_index <= '0;
      rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (read_fire && read_is_counter) begin
        count_request <= 1'b1;
        count_index <= s_axi_araddr[4:2];
      end else if (count_done || count_cut) begin
        count_request <= 1'b0;
      end

      if (read_fire && !read_is_counter) begin
        rvalid <= 1'b1;
        s_axi_rdata <= read_word;
        s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (count_done || count_cut) begin
        rvalid <= 1'b1;
        s_axi_rdata <= count_done ? count_value : 32'd0;
        s_axi_rresp <= count_done ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // A SLOT_CMD write that reaches this test carries an unknown command code.
  function automatic logic write_mapped(input logic [15:0] address);
    return address == ADDR_CONTROL || address == ADDR_STATUS || address == ADDR_ALARM
           || (address >= ADDR_POS_FL && address <= ADDR_LIMIT_CHECK && address[1:0] == 2'b00)
           || (address[15:5] == ADDR_COUNTER[15:5] && address[1:0] == 2'b00);
  endfunction

endmodule
