// Execution-report queue of one sub-bank, with arrival stamps.
module ptr_bank_report_queue
  import ptr_pkg::*;
#(
  parameter int STAMP_W = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [STAMP_W-1:0] now,

  // ARRIVAL
  input  logic               push_valid,
  input  logic [ROW_W-1:0]   push_row,
  input  logic               push_side,
  input  logic               push_cancel,
  input  logic [QTY_W-1:0]   push_qty,

  // HEAD
  input  logic               pop,
  output logic               head_valid,
  output logic [STAMP_W-1:0] head_stamp,
  output logic [ROW_W-1:0]   head_row,
  output logic               head_side,
  output logic               head_cancel,
  output logic [QTY_W-1:0]   head_qty
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  logic [DEPTH-1:0]   occupied;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;

  logic [ROW_W-1:0]   entry_row    [DEPTH];
  logic               entry_side   [DEPTH];
  logic               entry_cancel [DEPTH];
  logic [QTY_W-1:0]   entry_qty    [DEPTH];
  logic [STAMP_W-1:0] entry_stamp  [DEPTH];

  logic               empty;
  logic               store;
  logic [DEPTH-1:0]   write_mask;
  logic [DEPTH-1:0]   release_mask;

  // BYPASS AND STORE
  assign empty = ~|occupied;
  assign store = push_valid && !(empty && pop);

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign write_mask[i] = store && write_ptr == PTR_W'(i);
    assign release_mask[i] = pop && !empty && read_ptr == PTR_W'(i);
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      occupied <= (occupied & ~release_mask) | write_mask;
      read_ptr <= read_ptr + PTR_W'(pop && !empty);
      write_ptr <= write_ptr + PTR_W'(store);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               gated_clk;
    logic [ROW_W-1:0]   row;
    logic               side;
    logic               cancel;
    logic [QTY_W-1:0]   qty;
    logic [STAMP_W-1:0] stamp;

    ptr_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_mask[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= push_row;
      side <= push_side;
      cancel <= push_cancel;
      qty <= push_qty;
      stamp <= now;
    end

    assign entry_row[i] = row;
    assign entry_side[i] = side;
    assign entry_cancel[i] = cancel;
    assign entry_qty[i] = qty;
    assign entry_stamp[i] = stamp;
  end

  // HEAD
  always_comb begin
    if (!empty) begin
      head_valid = 1'b1;
      head_stamp = entry_stamp[read_ptr];
      head_row = entry_row[read_ptr];
      head_side = entry_side[read_ptr];
      head_cancel = entry_cancel[read_ptr];
      head_qty = entry_qty[read_ptr];
    end else begin
      head_valid = push_valid;
      head_stamp = now;
      head_row = push_row;
      head_side = push_side;
      head_cancel = push_cancel;
      head_qty = push_qty;
    end
  end

endmodule
