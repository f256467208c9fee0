// Two-entry ingress buffer with a registered ready.
module ptr_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             early_rst_n,     // for the ready register
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data,
  output logic             taken             // a transfer was taken at the last edge
);

  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop = out_pop && out_valid;

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      taken <= 1'b0;
    end else begin
      count <= count_next;
      taken <= push;
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  // The ready register takes the earlier reset stage, so it is low at the first edge where the logic is reset.
  always_ff @(posedge clk) begin
    if (!early_rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= count_next != 2'd2;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push)
      entry_data[write_pointer] <= in_data;
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry_data[read_pointer];

endmodule
