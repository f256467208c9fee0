// Tag store and decision output register of one lane at the west end.
module ptr_decision_out
  import ptr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // TAG STORE WRITE AT LAUNCH
  input  logic               tag_write,
  input  logic [INDEX_W-1:0] tag_index,
  input  logic [TAG_W-1:0]   tag_value,

  // RETIRE FROM THE JOIN UNIT
  input  logic               retire_valid,
  input  logic               retire_pass,
  input  logic               retire_failed_leg,
  input  logic [3:0]         retire_reason,

  // DECISION PORT
  output logic               dec_valid,
  output logic [31:0]        dec_data
);

  logic [TAG_W-1:0]   tag_store [REORDER_DEPTH];
  logic [INDEX_W-1:0] head;

  // TAG STORE
  for (genvar entry = 0; entry < REORDER_DEPTH; entry++) begin : g_entry
    logic             gated_clk;
    logic [TAG_W-1:0] tag;

    ptr_clock_gate u_gate (
      .clk        (clk),
      .enable     (tag_write && tag_index == entry),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag <= tag_value;
    end

    assign tag_store[entry] = tag;
  end

  // OUTPUT REGISTER
  // Retire messages arrive in lane order, so a local head pointer finds the tag without an index on the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      dec_valid <= 1'b0;
      dec_data <= '0;
    end else begin
      dec_valid <= retire_valid;
      if (retire_valid) begin
        head <= head + 1'b1;
        dec_data <= {2'b00, retire_reason, retire_failed_leg, retire_pass, tag_store[head]};
      end
    end
  end

endmodule
