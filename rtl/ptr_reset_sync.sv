// Three-flop synchronizer of an asynchronous active-low reset.
module ptr_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic first_rst_n,                 // first stage, for the AXI gate of core-side transfers
  output logic early_rst_n,                 // second stage, for ready registers
  output logic rst_n                        // third stage, for the logic
);

  logic [2:0] stage;

  // The raw reset is sampled as data, because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], raw_rst_n};
  end

  assign first_rst_n = stage[0];
  assign early_rst_n = stage[1];
  assign rst_n = stage[2];

endmodule
