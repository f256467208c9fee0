`timescale 1ns/1ps

module ptr_xcheck_tb;
  import ptr_pkg::*;

  localparam real PERIOD_NS      = 1.1494;
  localparam int  RESET_CYCLES   = 9;          // minimum core reset, longer than 4 axi_clk cycles
  localparam int  CHECK_FROM     = 7;          // E+3 of the AXI domain, counted in clk edges
  localparam int  TRAFFIC_CYCLES = 600;
  localparam int  WAIT_LIMIT     = 2000;

  // CLOCKS
  // Both clocks change in the same time step, so registers of the two domains sample the same values.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int   edges = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      edges++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         ord0_valid = 1'b0;
  logic         ord0_ready;
  logic [127:0] ord0_desc = '0;
  logic         ord1_valid = 1'b0;
  logic         ord1_ready;
  logic [127:0] ord1_desc = '0;
  logic         dec0_valid;
  logic [31:0]  dec0_data;
  logic         dec1_valid;
  logic [31:0]  dec1_data;

  logic         exe_valid = 1'b0;
  logic         exe_ready;
  logic [95:0]  exe_data = '0;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         sts_kill;
  logic         sts_alarm;

  ptr_top dut (.*);

  // CONTROL OUTPUTS
  localparam int CONTROLS = 12;
  logic [CONTROLS-1:0] controls;

  assign controls = {sts_alarm, sts_kill, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                     s_axi_awready, exe_ready, dec1_valid, dec0_valid, ord1_ready, ord0_ready};

  function automatic string control_name(input int index);
    case (index)
      0: return "ord0_ready";
      1: return "ord1_ready";
      2: return "dec0_valid";
      3: return "dec1_valid";
      4: return "exe_ready";
      5: return "s_axi_awready";
      6: return "s_axi_wready";
      7: return "s_axi_bvalid";
      8: return "s_axi_arready";
      9: return "s_axi_rvalid";
      10: return "sts_kill";
      default: return "sts_alarm";
    endcase
  endfunction

  // Use an XOR reduction, because Icarus 13 reports $isunknown of any concatenation as true.
  function automatic bit unknown(input logic [33:0] value);
    return (^value) === 1'bx;
  endfunction

  // X CHECK
  // Outputs are read in the middle of every clk cycle, where both domains have settled.
  int  checked_cycles = 0;
  int  unknown_cycles = 0;
  int  released_at = -1;
  int  decisions = 0;
  bit  done = 1'b0;

  initial begin
    forever begin
      bit miss;

      @(negedge clk);
      if (edges < CHECK_FROM)
        continue;
      checked_cycles++;
      miss = 1'b0;
      for (int index = 0; index < CONTROLS; index++)
        if (unknown(controls[index])) begin
          miss = 1'b1;
          report(control_name(index), controls[index]);
        end

      // Data that a valid qualifies is held to the same rule while the valid is high.
      if (dec0_valid === 1'b1 && unknown(dec0_data)) begin
        miss = 1'b1;
        report("dec0_data", dec0_data);
      end
      if (dec1_valid === 1'b1 && unknown(dec1_data)) begin
        miss = 1'b1;
        report("dec1_data", dec1_data);
      end
      if (s_axi_bvalid === 1'b1 && unknown(s_axi_bresp)) begin
        miss = 1'b1;
        report("s_axi_bresp", s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1 && unknown({s_axi_rresp, s_axi_rdata})) begin
        miss = 1'b1;
        report("s_axi_rresp and s_axi_rdata", {s_axi_rresp, s_axi_rdata});
      end

      unknown_cycles += miss;
      decisions += (dec0_valid === 1'b1) + (dec1_valid === 1'b1);
    end
  end

  task automatic report(input string name, input logic [33:0] value);
    if (unknown_cycles < 10)
      $display("XCHECK edge %0d: %s is %0h", edges, name, value);
  endtask

  // RESET SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released_at = edges;
  end

  // AXI MASTER
  // Inputs change after a rising edge of axi_clk and are judged just before the next one.
  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;

    axi_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    while (!(address_taken && data_taken) && waited++ < WAIT_LIMIT) begin
      axi_sample_point();
      address_taken |= s_axi_awready === 1'b1;
      data_taken |= s_axi_wready === 1'b1;
      axi_drive_point();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end

    s_axi_bready = 1'b1;
    do axi_sample_point(); while (s_axi_bvalid !== 1'b1 && waited++ < WAIT_LIMIT);
    axi_drive_point();
    s_axi_bready = 1'b0;
    if (waited >= WAIT_LIMIT)
      $display("XCHECK write to %h got no response", address);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;

    axi_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do axi_sample_point(); while (s_axi_arready !== 1'b1 && waited++ < WAIT_LIMIT);
    axi_drive_point();
    s_axi_arvalid = 1'b0;

    s_axi_rready = 1'b1;
    do axi_sample_point(); while (s_axi_rvalid !== 1'b1 && waited++ < WAIT_LIMIT);
    axi_drive_point();
    s_axi_rready = 1'b0;
    if (waited >= WAIT_LIMIT)
      $display("XCHECK read of %h got no response", address);
  endtask

  // SLOTS
  // One slot in every bank, alternating sub-banks, so that every bank sees legs, fills and commands.
  function automatic logic [11:0] slot_of(input int index);
    return {8'(index + 1), 1'(index), 3'(index)};
  endfunction

  task automatic load_slot(input logic [11:0] slot);
    axi_write(ADDR_LIMIT_LONG, 32'd1000);
    axi_write(ADDR_LIMIT_SHORT, 32'd1000);
    axi_write(ADDR_LIMIT_NET, 32'd600);
    axi_write(ADDR_SLOT_CMD, {13'd0, CMD_LOAD_LIMITS, 4'd0, slot});
    axi_write(ADDR_POS_FL, 32'd0);
    axi_write(ADDR_POS_FS, 32'd0);
    axi_write(ADDR_POS_WB, 32'd0);
    axi_write(ADDR_POS_WS, 32'd0);
    axi_write(ADDR_SLOT_CMD, {13'd0, CMD_LOAD_POSITIONS, 4'd0, slot});
  endtask

  // ORDERS AND REPORTS
  function automatic logic [127:0] single(input logic [23:0] tag, input logic [11:0] slot, input logic side,
                                          input logic [19:0] quantity);
    logic [127:0] desc = '0;
    desc[DESC_TAG_LSB +: 24] = tag;
    desc[DESC_QTY_LSB +: 32] = 32'(quantity);
    desc[DESC_SLOT_A_LSB +: 12] = slot;
    desc[DESC_TYPE_LSB +: 4] = TYPE_SINGLE;
    desc[DESC_SIDE_BIT] = side;
    return desc;
  endfunction

  function automatic logic [127:0] spread(input logic [23:0] tag, input logic [11:0] slot_a,
                                          input logic [11:0] slot_b, input logic [19:0] quantity);
    logic [127:0] desc = single(tag, slot_a, SIDE_BUY, quantity);
    desc[DESC_TYPE_LSB +: 4] = TYPE_SPREAD;
    desc[DESC_SLOT_B_LSB +: 12] = slot_b;
    return desc;
  endfunction

  task automatic send_order(input int lane, input logic [127:0] desc);
    int waited = 0;

    @(negedge clk);
    if (lane == 0) begin
      ord0_valid = 1'b1;
      ord0_desc = desc;
      while (ord0_ready !== 1'b1 && waited++ < WAIT_LIMIT)
        @(negedge clk);
      @(negedge clk);
      ord0_valid = 1'b0;
    end else begin
      ord1_valid = 1'b1;
      ord1_desc = desc;
      while (ord1_ready !== 1'b1 && waited++ < WAIT_LIMIT)
        @(negedge clk);
      @(negedge clk);
      ord1_valid = 1'b0;
    end
  endtask

  task automatic send_report(input logic [11:0] slot, input logic [1:0] kind, input logic side,
                             input logic [19:0] quantity);
    int waited = 0;

    @(negedge clk);
    exe_valid = 1'b1;
    exe_data = '0;
    exe_data[EXE_SLOT_LSB +: 12] = slot;
    exe_data[EXE_QTY_LSB +: 20] = quantity;
    exe_data[EXE_KIND_LSB +: 2] = kind;
    exe_data[EXE_SIDE_BIT] = side;
    while (exe_ready !== 1'b1 && waited++ < WAIT_LIMIT)
      @(negedge clk);
    @(negedge clk);
    exe_valid = 1'b0;
  endtask

  // TRAFFIC
  // Limits and positions are loaded before any order reaches a bank, because the SRAMs hold no reset value.
  initial begin
    wait (released_at >= 0);
    axi_read(ADDR_STATUS);
    send_order(0, single(24'h000001, slot_of(0), SIDE_BUY, 20'd5));
    for (int index = 0; index < NUM_BANKS; index++)
      load_slot(slot_of(index));
    axi_write(ADDR_CONTROL, 32'd0);

    fork
      for (int index = 0; index < 16; index++)
        send_order(0, single(24'h000100 + 24'(index), slot_of(index % NUM_BANKS), 1'(index / 3), 20'(40 + index)));
      for (int index = 0; index < 12; index++)
        if (index % 4 == 3)
          send_order(1, spread(24'h000200 + 24'(index), slot_of(index % NUM_BANKS), slot_of((index + 5) % NUM_BANKS),
                               20'd30));
        else
          send_order(1, single(24'h000200 + 24'(index), slot_of((index + 3) % NUM_BANKS), 1'(index), 20'd700));
      for (int index = 0; index < 6; index++)
        send_report(slot_of(index), index % 2 ? EXE_CANCEL : EXE_FILL, SIDE_BUY, 20'd10);
      begin
        axi_read(ADDR_COUNTER);
        axi_write(ADDR_SLOT_CMD, {13'd0, CMD_READ_SLOT, 4'd0, slot_of(2)});
        axi_read(ADDR_POS_WB);
        axi_read(ADDR_COUNTER + 16'd8);
      end
    join

    // A malformed order and report add a rejected decision and a dropped-report alarm.
    send_order(0, single(24'h000300, slot_of(1), SIDE_SELL, 20'd0));
    send_report(slot_of(1), 2'd3, SIDE_SELL, 20'd10);
    axi_read(ADDR_ALARM);

    while (edges < released_at + TRAFFIC_CYCLES)
      @(negedge clk);
    done = 1'b1;
  end

  // RESULT
  initial begin
    wait (done || (released_at >= 0 && edges > released_at + 20 * TRAFFIC_CYCLES));
    @(negedge clk);
    if (!done)
      $display("XCHECK traffic did not finish");
    if (unknown_cycles == 0 && done && decisions > 0)
      $display("XCHECK PASS: %0d control outputs known in %0d cycles from edge %0d, release at %0d, %0d decisions",
               CONTROLS, checked_cycles, CHECK_FROM, released_at, decisions);
    else
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown output, %0d decisions", unknown_cycles,
               checked_cycles, decisions);
    $finish(0);
  end

endmodule
