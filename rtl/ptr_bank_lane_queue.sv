// Leg queue of one lane in one sub-bank, with arrival stamps and pending-entry grants.
module ptr_bank_lane_queue
  import ptr_pkg::*;
#(
  parameter int STAMP_W    = 12,
  parameter int TICKET_W   = 6,
  parameter int ENTRY_BITS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [STAMP_W-1:0]         now,

  // ARRIVALS, LEG A ON PORT 0
  input  logic [1:0]                 push_valid,
  input  logic [1:0][ROW_W-1:0]      push_row,
  input  logic [1:0]                 push_side,
  input  logic [1:0][QTY_W-1:0]      push_qty,
  input  logic [1:0]                 push_spread,
  input  logic [1:0][INDEX_W-1:0]    push_index,
  input  logic [1:0]                 push_granted,  // single leg, or spread leg with an entry
  input  logic [1:0][TICKET_W-1:0]   push_tag,      // pending entry when granted, else ticket

  // GRANTS TO WAITING LEGS
  input  logic [1:0]                 grant_valid,
  input  logic [1:0][TICKET_W-1:0]   grant_ticket,
  input  logic [1:0][ENTRY_BITS-1:0] grant_entry,

  // HEAD
  input  logic                       pop,
  output logic                       head_eligible,
  output logic [STAMP_W-1:0]         head_stamp,
  output logic [ROW_W-1:0]           head_row,
  output logic                       head_side,
  output logic [QTY_W-1:0]           head_qty,
  output logic                       head_spread,
  output logic [INDEX_W-1:0]         head_index,
  output logic                       head_leg,
  output logic [ENTRY_BITS-1:0]      head_entry
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  logic [DEPTH-1:0]    occupied;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W-1:0]    write_ptr;

  logic [ROW_W-1:0]    entry_row     [DEPTH];
  logic                entry_side    [DEPTH];
  logic [QTY_W-1:0]    entry_qty     [DEPTH];
  logic                entry_spread  [DEPTH];
  logic [INDEX_W-1:0]  entry_index   [DEPTH];
  logic                entry_leg     [DEPTH];
  logic [STAMP_W-1:0]  entry_stamp   [DEPTH];
  logic                entry_granted [DEPTH];
  logic [TICKET_W-1:0] entry_tag     [DEPTH];

  logic                empty;
  logic                first;                 // port of the first arrival
  logic                bypass;
  logic [1:0]          store;
  logic [PTR_W-1:0]    second_ptr;
  logic [DEPTH-1:0]    write_first;
  logic [DEPTH-1:0]    write_second;
  logic [DEPTH-1:0]    release_mask;
  logic [1:0]          head_match;            // a grant to the waiting head in this cycle

  // BYPASS AND STORE
  // An arrival that finds the queue empty is the head at once and may issue in its arrival cycle.
  assign empty = ~|occupied;
  assign first = ~push_valid[0];
  assign bypass = empty && pop;
  assign store[0] = push_valid[0] && !bypass;
  assign store[1] = push_valid[1] && !(bypass && first);
  assign second_ptr = write_ptr + PTR_W'(store[0]);

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign write_first[i] = store[0] && write_ptr == PTR_W'(i);
    assign write_second[i] = store[1] && second_ptr == PTR_W'(i);
    assign release_mask[i] = pop && !empty && read_ptr == PTR_W'(i);
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      occupied <= (occupied & ~release_mask) | write_first | write_second;
      read_ptr <= read_ptr + PTR_W'(pop && !empty);
      write_ptr <= second_ptr + PTR_W'(store[1]);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               gated_clk;
    logic [1:0]         match;
    logic [ROW_W-1:0]   row;
    logic               side;
    logic [QTY_W-1:0]   qty;
    logic               spread;
    logic [INDEX_W-1:0] index;
    logic               leg;
    logic [STAMP_W-1:0] stamp;

    ptr_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_first[i] || write_second[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= write_first[i] ? push_row[0] : push_row[1];
      side <= write_first[i] ? push_side[0] : push_side[1];
      qty <= write_first[i] ? push_qty[0] : push_qty[1];
      spread <= write_first[i] ? push_spread[0] : push_spread[1];
      index <= write_first[i] ? push_index[0] : push_index[1];
      leg <= !write_first[i];
      stamp <= now;
    end

    assign entry_row[i] = row;
    assign entry_side[i] = side;
    assign entry_qty[i] = qty;
    assign entry_spread[i] = spread;
    assign entry_index[i] = index;
    assign entry_leg[i] = leg;
    assign entry_stamp[i] = stamp;

    // grant broadcast
    for (genvar k = 0; k < 2; k++) begin : g_match
      assign match[k] = occupied[i] && !entry_granted[i] && grant_valid[k] && entry_tag[i] == grant_ticket[k];
    end

    always_ff @(posedge clk) begin
      if (write_first[i]) begin
        entry_granted[i] <= push_granted[0];
        entry_tag[i] <= push_tag[0];
      end else if (write_second[i]) begin
        entry_granted[i] <= push_granted[1];
        entry_tag[i] <= push_tag[1];
      end else if (match[0]) begin
        entry_granted[i] <= 1'b1;
        entry_tag[i] <= TICKET_W'(grant_entry[0]);
      end else if (match[1]) begin
        entry_granted[i] <= 1'b1;
        entry_tag[i] <= TICKET_W'(grant_entry[1]);
      end
    end
  end

  // HEAD
  // A waiting head is eligible in the cycle its grant arrives, so that a leg granted from the waiting line holds its
  // pending entry no longer than one granted on arrival.
  for (genvar k = 0; k < 2; k++) begin : g_head_match
    assign head_match[k] = !entry_granted[read_ptr] && grant_valid[k] && entry_tag[read_ptr] == grant_ticket[k];
  end

  always_comb begin
    if (!empty) begin
      head_eligible = entry_granted[read_ptr] || |head_match;
      head_stamp = entry_stamp[read_ptr];
      head_row = entry_row[read_ptr];
      head_side = entry_side[read_ptr];
      head_qty = entry_qty[read_ptr];
      head_spread = entry_spread[read_ptr];
      head_index = entry_index[read_ptr];
      head_leg = entry_leg[read_ptr];
      if (entry_granted[read_ptr]) begin
        head_entry = entry_tag[read_ptr][ENTRY_BITS-1:0];
      end else if (head_match[0]) begin
        head_entry = grant_entry[0];
      end else begin
        head_entry = grant_entry[1];
      end
    end else begin
      head_eligible = push_valid[first] && push_granted[first];
      head_stamp = now;
      head_row = push_row[first];
      head_side = push_side[first];
      head_qty = push_qty[first];
      head_spread = push_spread[first];
      head_index = push_index[first];
      head_leg = first;
      head_entry = push_tag[first][ENTRY_BITS-1:0];
    end
  end

endmodule
