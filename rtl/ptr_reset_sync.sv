// Synchronizer of an asynchronous active-low reset.
module ptr_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic raw_rst_n,
  output logic settled_rst_n,               // second stage, the first that may feed other registers
  output logic early_rst_n,                 // one stage ahead of the logic, for ready registers
  output logic rst_n                        // last stage, for the logic
);

  logic [STAGES-1:0] stage;

  // The raw reset is sampled as data, because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], raw_rst_n};
  end

  assign settled_rst_n = stage[1];
  assign early_rst_n = stage[STAGES-2];
  assign rst_n = stage[STAGES-1];

endmodule
