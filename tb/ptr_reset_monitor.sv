module ptr_reset_monitor
  import ptr_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        enable,

  input  logic        ord0_valid,
  input  logic        ord0_ready,
  input  logic        ord1_valid,
  input  logic        ord1_ready,
  input  logic        exe_valid,
  input  logic        exe_ready,

  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_rvalid,

  output logic        core_logic_reset,        // core logic takes its reset value at the next clk edge
  output logic        axi_logic_reset,         // same for the AXI logic at the next axi_clk edge
  output int          errors
);

  // The core samples its raw reset through four flops and the AXI domain through three, and the logic is reset
  // from the last.
  logic [3:0] core_stage = '0;
  logic [2:0] axi_stage = '0;

  int core_errors = 0;
  int axi_errors = 0;

  // edges counted from the last change of each raw reset, for the messages
  longint core_edge = 0;
  longint core_change_edge = 0;
  longint axi_edge = 0;
  longint axi_change_edge = 0;

  function automatic string core_when();
    return $sformatf("at clk edge %s+%0d", core_stage[0] ? "F" : "E", core_edge + 1 - core_change_edge);
  endfunction

  function automatic string axi_when();
    return $sformatf("at axi_clk edge %s+%0d", axi_stage[0] ? "F" : "E", axi_edge + 1 - axi_change_edge);
  endfunction

  assign core_logic_reset = !core_stage[3];
  assign axi_logic_reset = !axi_stage[2];
  assign errors = core_errors + axi_errors;

  function automatic bit core_side(input logic [15:0] addr, input bit read);
    if (read)
      return addr >= ADDR_COUNTER && addr < ADDR_COUNTER + 16'(4 * NUM_COUNTERS);
    return addr == ADDR_SLOT_CMD;
  endfunction

  // CORE PORTS
  always @(posedge clk) begin
    core_stage <= {core_stage[2:0], rst_n};
    core_edge <= core_edge + 1;
    if (rst_n != core_stage[0])
      core_change_edge <= core_edge + 1;

    if (enable && !core_stage[3]) begin
      if (ord0_valid && ord0_ready) begin
        $display("ERROR %0t ord0 handshake while the core logic is in reset, %s", $time, core_when());
        core_errors++;
      end
      if (ord1_valid && ord1_ready) begin
        $display("ERROR %0t ord1 handshake while the core logic is in reset, %s", $time, core_when());
        core_errors++;
      end
      if (exe_valid && exe_ready) begin
        $display("ERROR %0t exe handshake while the core logic is in reset, %s", $time, core_when());
        core_errors++;
      end
    end
  end

  // AXI PORT
  // The core stage is read before its own update, because both clocks rise in the same time step.
  always @(posedge axi_clk) begin
    axi_stage <= {axi_stage[1:0], axi_rst_n};
    axi_edge <= axi_edge + 1;
    if (axi_rst_n != axi_stage[0])
      axi_change_edge <= axi_edge + 1;

    if (enable && !axi_stage[2]) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)) begin
        $display("ERROR %0t AXI handshake while the AXI logic is in reset, %s", $time, axi_when());
        axi_errors++;
      end
    end

    // Both response valids must be low from the cycle after the first edge that samples the pin low until the AXI
    // logic leaves reset.
    if (enable && (!axi_stage[0] || !axi_stage[2]) && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      $display("ERROR %0t BVALID %b and RVALID %b while the AXI reset is applied, %s", $time, s_axi_bvalid,
               s_axi_rvalid, axi_when());
      axi_errors++;
    end

    if (enable && !core_stage[3]) begin
      if ((s_axi_awvalid && s_axi_awready && core_side(s_axi_awaddr, 1'b0)) ||
          (s_axi_arvalid && s_axi_arready && core_side(s_axi_araddr, 1'b1))) begin
        $display("ERROR %0t AXI transfer to a core-side address while the core logic is in reset, %s", $time, core_when());
        axi_errors++;
      end
    end
  end

endmodule
