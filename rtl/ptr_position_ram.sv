// Position store of one sub-bank: 256 rows of 128 bits in four two-port register files.
module ptr_position_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data
);

  logic         read_upper;
  logic [127:0] pair_data [2];

  // row [7] selects the pair, so its read data is chosen one cycle later
  always_ff @(posedge clk) begin
    if (read_enable)
      read_upper <= read_row[7];
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable && read_row[7] == pair[0]),
        .raddr_in  (read_row[6:0]),
        .rdata_out (pair_data[pair][64*half +: 64]),
        .wclk      (clk),
        .wen_in    (write_enable && write_row[7] == pair[0]),
        .waddr_in  (write_row[6:0]),
        .wdata_in  (write_data[64*half +: 64]),
        .wmask_in  ({64{1'b1}})
      );
    end
  end

  assign read_data = read_upper ? pair_data[1] : pair_data[0];

endmodule
