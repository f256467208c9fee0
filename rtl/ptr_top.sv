// Pre-trade position-limit engine: order ingress, eight bank partitions and the join unit.
module ptr_top
  import ptr_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ORDER LANES
  input  logic         ord0_valid,
  output logic         ord0_ready,
  input  logic [127:0] ord0_desc,
  input  logic         ord1_valid,
  output logic         ord1_ready,
  input  logic [127:0] ord1_desc,

  // DECISIONS
  output logic         dec0_valid,
  output logic [31:0]  dec0_data,
  output logic         dec1_valid,
  output logic [31:0]  dec1_data,

  // EXECUTION REPORTS
  input  logic         exe_valid,
  output logic         exe_ready,
  input  logic [95:0]  exe_data,

  // AXI4-LITE SLAVE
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

  // STATUS
  output logic         sts_kill,
  output logic         sts_alarm
);

endmodule
