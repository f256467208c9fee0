// Result store of one lane at the spine center, indexed by reorder entry.
module ptr_result_store
  import ptr_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // ALLOCATION
  input  logic                            alloc_valid,
  input  logic [INDEX_W-1:0]              alloc_index,
  input  logic                            alloc_spread,
  input  logic                            alloc_rejected,
  input  logic [3:0]                      alloc_reason,

  // RESULTS OF ALL SUB-BANKS
  input  logic [NUM_BANKS*2-1:0]          result_valid,
  input  result_t [NUM_BANKS*2-1:0]       result,

  // HEAD OF THE LANE
  input  logic                            retire,
  output logic [INDEX_W-1:0]              head,
  output logic                            head_complete,
  output logic                            head_spread,
  output logic                            head_rejected,
  output logic [3:0]                      head_reason,
  output logic [1:0]                      head_pass,
  output logic [1:0][1:0]                 head_check,

  output logic [REORDER_DEPTH-1:0]        spread_map
);

  localparam int NUM_PORTS = NUM_BANKS * 2;

  logic [REORDER_DEPTH-1:0]         rejected;
  logic [3:0]                       reason [REORDER_DEPTH];
  logic [1:0]                       code [REORDER_DEPTH][2];
  logic [REORDER_DEPTH-1:0]         complete;

  // PORT DECODE
  // A result is kept as its failed check, with CHECK_NONE standing for a pass.
  logic [NUM_PORTS-1:0]                    port_leg;
  logic [1:0]                              port_code [NUM_PORTS];
  logic [NUM_PORTS-1:0][REORDER_DEPTH-1:0] port_entry;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    assign port_leg[port] = result[port].leg;
    assign port_code[port] = result[port].pass ? CHECK_NONE : result[port].check;

    for (genvar entry = 0; entry < REORDER_DEPTH; entry++) begin : g_entry
      assign port_entry[port][entry] = result_valid[port] && result[port].lane == LANE && result[port].index == entry;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < REORDER_DEPTH; entry++) begin : g_entry
    logic       alloc_here;
    logic       retire_here;
    logic [1:0] write_leg;
    logic [1:0] write_code [2];
    logic       gated_clk;
    logic       entry_live;
    logic [1:0] entry_done;
    logic       entry_spread;
    logic       entry_rejected;
    logic [3:0] entry_reason;
    logic [1:0] entry_code [2];

    assign alloc_here = alloc_valid && alloc_index == entry;
    assign retire_here = retire && head == entry;

    // At most one result a leg, so an OR over the ports selects its code.
    always_comb begin
      write_leg = '0;
      write_code[0] = '0;
      write_code[1] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (port_entry[port][entry] && !port_leg[port]) begin
          write_leg[0] = 1'b1;
          write_code[0] = write_code[0] | port_code[port];
        end
        if (port_entry[port][entry] && port_leg[port]) begin
          write_leg[1] = 1'b1;
          write_code[1] = write_code[1] | port_code[port];
        end
      end
    end

    ptr_clock_gate u_gate (
      .clk        (clk),
      .enable     (alloc_here || retire_here || |write_leg || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        entry_live <= 1'b0;
        entry_done <= '0;
      end else if (alloc_here) begin
        entry_live <= 1'b1;
        entry_done <= '0;
      end else begin
        if (retire_here)
          entry_live <= 1'b0;
        entry_done <= entry_done | write_leg;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (alloc_here) begin
        entry_spread <= alloc_spread;
        entry_rejected <= alloc_rejected;
        entry_reason <= alloc_reason;
      end
      if (write_leg[0])
        entry_code[0] <= write_code[0];
      if (write_leg[1])
        entry_code[1] <= write_code[1];
    end

    assign spread_map[entry] = entry_spread;
    assign rejected[entry] = entry_rejected;
    assign reason[entry] = entry_reason;
    assign code[entry][0] = entry_code[0];
    assign code[entry][1] = entry_code[1];
    assign complete[entry] = entry_live && (entry_rejected || (entry_done[0] && (!entry_spread || entry_done[1])));
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n)
      head <= '0;
    else if (retire)
      head <= head + 1'b1;
  end

  assign head_complete = complete[head];
  assign head_spread = spread_map[head];
  assign head_rejected = rejected[head];
  assign head_reason = reason[head];
  assign head_check[0] = code[head][0];
  assign head_check[1] = code[head][1];
  assign head_pass[0] = head_check[0] == CHECK_NONE;
  assign head_pass[1] = head_check[1] == CHECK_NONE;

endmodule
