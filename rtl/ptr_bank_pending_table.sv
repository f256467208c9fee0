// Pending-spread entries shared by the two sub-banks, with their grants, verdicts and releases.
module ptr_bank_pending_table
  import ptr_pkg::*;
#(
  parameter int ENTRIES    = 16,
  parameter int STAMP_W    = 12,
  parameter int TICKET_W   = 6,
  parameter int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [STAMP_W-1:0]                 now,

  // ARRIVING SPREAD LEGS, IN ARRIVAL ORDER
  input  logic [LEG_SLOTS-1:0]               arrive,
  output logic [LEG_SLOTS-1:0]               arrive_granted,
  output logic [LEG_SLOTS-1:0][TICKET_W-1:0] arrive_tag,  // entry when granted, else ticket

  // GRANTS TO WAITING LEGS
  output logic [1:0]                         grant_valid,
  output logic [1:0][TICKET_W-1:0]           grant_ticket,
  output logic [1:0][ENTRY_BITS-1:0]         grant_entry,

  // ISSUED LEGS, PER SUB-BANK
  input  logic [1:0]                         record_valid,
  input  logic [1:0][ENTRY_BITS-1:0]         record_entry,
  input  logic [1:0][ROW_W-1:0]              record_row,
  input  logic [1:0]                         record_side,
  input  logic [1:0][QTY_W-1:0]              record_qty,
  input  logic [1:0]                         failed_valid,
  input  logic [1:0][ENTRY_BITS-1:0]         failed_entry,

  // VERDICTS
  input  logic [ENTRIES-1:0]                 verdict_commit,
  input  logic [ENTRIES-1:0]                 verdict_release,

  // RELEASE REQUESTS, PER SUB-BANK
  output logic [1:0]                         release_valid,
  output logic [1:0][STAMP_W-1:0]            release_stamp,
  output logic [1:0][ROW_W-1:0]              release_row,
  output logic [1:0]                         release_side,
  output logic [1:0][QTY_W-1:0]              release_qty,
  input  logic [1:0]                         release_issue
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  typedef logic [ENTRIES-1:0] entry_mask_t;

  function automatic entry_mask_t lowest_one(input entry_mask_t mask);
    return mask & (~mask + 1'b1);
  endfunction

  function automatic entry_mask_t highest_one(input entry_mask_t mask);
    entry_mask_t above;
    above = '0;
    for (int i = ENTRIES - 2; i >= 0; i--) begin
      above[i] = above[i+1] | mask[i+1];
    end
    return mask & ~above;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] index_of(input entry_mask_t one_hot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index |= {ENTRY_BITS{one_hot[i]}} & ENTRY_BITS'(i);
    end
    return index;
  endfunction

  function automatic entry_mask_t decode(input logic [ENTRY_BITS-1:0] index);
    entry_mask_t mask;
    mask = '0;
    mask[index] = 1'b1;
    return mask;
  endfunction

  // triangle index of the pair i < j
  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // STATE
  entry_mask_t         busy;
  entry_mask_t         releasing;
  entry_mask_t         entry_sub_bank;
  logic [ROW_W-1:0]    entry_row   [ENTRIES];
  logic                entry_side  [ENTRIES];
  logic [QTY_W-1:0]    entry_qty   [ENTRIES];
  logic [STAMP_W-1:0]  entry_stamp [ENTRIES];
  logic [PAIRS-1:0]    released_first;     // lower entry of the pair was released first
  logic [TICKET_W-1:0] next_ticket;
  logic [TICKET_W-1:0] serve_ticket;

  // FREE ENTRIES
  // Entries committed or failed in this cycle are granted again at once, which keeps the lifetime
  // of an entry at six cycles. Four distinct free entries are taken from both ends of the free
  // mask. Rank k of a cycle's grants gets pick[k], which exists when at least k + 1 entries are free.
  entry_mask_t        failed_mask;
  entry_mask_t        free;
  entry_mask_t        first_low;
  entry_mask_t        first_high;
  entry_mask_t        second_low;
  entry_mask_t        second_high;
  entry_mask_t        pick [4];
  logic [3:0]         available;

  assign failed_mask = (failed_valid[0] ? decode(failed_entry[0]) : '0)
                     | (failed_valid[1] ? decode(failed_entry[1]) : '0);
  assign free = ~busy | verdict_commit | failed_mask;
  assign first_low = lowest_one(free);
  assign first_high = highest_one(free);
  assign second_low = lowest_one(free & ~first_low);
  assign second_high = highest_one(free & ~first_high);
  assign pick = '{first_low, first_high, second_low, second_high};
  assign available[0] = |free;
  assign available[1] = |(free & ~first_low);
  assign available[2] = |(free & ~first_low & ~first_high);
  assign available[3] = |(free & ~first_low & ~first_high & ~second_low);

  // ARRIVAL GRANTS
  // Arrivals take entries only while no earlier spread leg waits. The rest wait with a ticket.
  logic [TICKET_W-1:0] waiting;
  logic                idle;
  logic [1:0]          rank [LEG_SLOTS];
  logic [2:0]          arrivals;
  logic [2:0]          granted_count;
  entry_mask_t         arrive_mask;

  assign waiting = next_ticket - serve_ticket;
  assign idle = waiting == '0;

  always_comb begin
    arrivals = '0;
    granted_count = '0;
    arrive_mask = '0;
    for (int slot = 0; slot < LEG_SLOTS; slot++) begin
      rank[slot] = arrivals[1:0];
      arrive_granted[slot] = arrive[slot] && idle && available[rank[slot]];
      arrivals += 3'(arrive[slot]);
      granted_count += 3'(arrive_granted[slot]);
      if (arrive_granted[slot]) begin
        arrive_mask |= pick[rank[slot]];
      end
    end
    for (int slot = 0; slot < LEG_SLOTS; slot++) begin
      if (arrive_granted[slot]) begin
        arrive_tag[slot] = TICKET_W'(index_of(pick[rank[slot]]));
      end else begin
        arrive_tag[slot] = next_ticket + TICKET_W'(rank[slot]) - TICKET_W'(granted_count);
      end
    end
  end

  // WAITING GRANTS
  assign grant_valid[0] = !idle && available[0];
  assign grant_valid[1] = waiting > TICKET_W'(1) && available[1];
  assign grant_ticket[0] = serve_ticket;
  assign grant_ticket[1] = serve_ticket + 1'b1;
  assign grant_entry[0] = index_of(pick[0]);
  assign grant_entry[1] = index_of(pick[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ticket <= '0;
      serve_ticket <= '0;
    end else begin
      next_ticket <= next_ticket + TICKET_W'(arrivals) - TICKET_W'(granted_count);
      serve_ticket <= serve_ticket + TICKET_W'(grant_valid[0]) + TICKET_W'(grant_valid[1]);
    end
  end

  // RELEASE ORDER
  // Releases are commutative with each other, but each must keep its own arrival weight against
  // the other queues, so the service head is the entry whose release arrived first.
  entry_mask_t        newly_released;
  entry_mask_t        release_head [2];

  assign newly_released = verdict_release & busy & ~releasing;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_order_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_order_column
      always_ff @(posedge clk) begin
        if (newly_released[j]) begin
          released_first[pair(i, j)] <= 1'b1;
        end else if (newly_released[i]) begin
          released_first[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_release_head
    entry_mask_t candidate;

    assign candidate = releasing & (b == 0 ? ~entry_sub_bank : entry_sub_bank);

    for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
      entry_mask_t earlier;

      for (genvar i = 0; i < ENTRIES; i++) begin : g_other
        if (i < j) begin : g_lower
          assign earlier[i] = released_first[pair(i, j)];
        end else if (i > j) begin : g_higher
          assign earlier[i] = !released_first[pair(j, i)];
        end else begin : g_self
          assign earlier[i] = 1'b0;
        end
      end

      assign release_head[b][j] = candidate[j] && !(|(candidate & earlier));
    end

    always_comb begin
      release_stamp[b] = '0;
      release_row[b] = '0;
      release_side[b] = 1'b0;
      release_qty[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        release_stamp[b] |= {STAMP_W{release_head[b][i]}} & entry_stamp[i];
        release_row[b] |= {ROW_W{release_head[b][i]}} & entry_row[i];
        release_side[b] |= release_head[b][i] & entry_side[i];
        release_qty[b] |= {QTY_W{release_head[b][i]}} & entry_qty[i];
      end
    end

    assign release_valid[b] = |candidate;
  end

  // ENTRY STATE
  entry_mask_t        granted_mask;
  entry_mask_t        released_mask;

  assign granted_mask = arrive_mask
                      | (grant_valid[0] ? pick[0] : '0)
                      | (grant_valid[1] ? pick[1] : '0);
  assign released_mask = (release_issue[0] ? release_head[0] : '0)
                       | (release_issue[1] ? release_head[1] : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      releasing <= '0;
    end else begin
      busy <= (busy & ~failed_mask & ~verdict_commit & ~released_mask) | granted_mask;
      releasing <= (releasing | newly_released) & ~released_mask;
    end
  end

  // ENTRY RECORDS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_record
    logic [1:0]         write;
    logic               record_clk;
    logic               stamp_clk;
    logic               sub_bank;
    logic [ROW_W-1:0]   row;
    logic               side;
    logic [QTY_W-1:0]   qty;
    logic [STAMP_W-1:0] stamp;

    assign write[0] = record_valid[0] && record_entry[0] == ENTRY_BITS'(i);
    assign write[1] = record_valid[1] && record_entry[1] == ENTRY_BITS'(i);

    ptr_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (|write),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    ptr_clock_gate u_stamp_gate (
      .clk        (clk),
      .enable     (newly_released[i]),
      .test_enable(scan_en),
      .gated_clk  (stamp_clk)
    );

    always_ff @(posedge record_clk) begin
      sub_bank <= write[1];
      row <= write[1] ? record_row[1] : record_row[0];
      side <= write[1] ? record_side[1] : record_side[0];
      qty <= write[1] ? record_qty[1] : record_qty[0];
    end

    always_ff @(posedge stamp_clk) begin
      stamp <= now;
    end

    assign entry_sub_bank[i] = sub_bank;
    assign entry_row[i] = row;
    assign entry_side[i] = side;
    assign entry_qty[i] = qty;
    assign entry_stamp[i] = stamp;
  end

endmodule
