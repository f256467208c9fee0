// Decode of one order lane: descriptor checks, reorder allocation, credits and broadcast launch.
module ptr_lane_decode
  import ptr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // LANE INGRESS
  input  logic                       head_valid,
  input  logic [127:0]               head_desc,
  output logic                       head_pop,

  // CONTROL FROM THE SPINE
  input  logic                       kill,
  input  logic [NUM_BANKS*2-1:0]     credit_return,   // bank b, sub-bank s at bit 2b+s
  input  logic                       retire,          // a decision of this lane has left

  // TAG STORE WRITE
  output logic                       tag_write,
  output logic [INDEX_W-1:0]         tag_index,
  output logic [TAG_W-1:0]           tag_value,

  // BROADCAST LAUNCH REGISTER
  output logic [NUM_BANKS-1:0]       leg_a_valid,
  output logic [NUM_BANKS-1:0]       leg_b_valid,
  output leg_t                       leg_a,
  output leg_t                       leg_b,
  output logic                       alloc_valid,
  output logic [INDEX_W-1:0]         alloc_index,
  output logic                       alloc_spread,
  output logic                       alloc_rejected,
  output logic [3:0]                 alloc_reason
);

  localparam int NUM_QUEUES = NUM_BANKS * 2;

  logic                     kill_q;
  logic [3:0]               order_type;
  logic                     is_single;
  logic                     is_spread;
  logic                     reserved_set;
  logic [31:0]              quantity;
  logic                     bad_quantity;
  logic [SLOT_W-1:0]        slot_a;
  logic [SLOT_W-1:0]        slot_b;
  logic                     same_slot;
  logic [3:0]               reason;
  logic                     rejected;

  logic [$clog2(NUM_QUEUES)-1:0] queue_a;
  logic [$clog2(NUM_QUEUES)-1:0] queue_b;
  logic [CREDIT_W-1:0]      credit_count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]    has_one;
  logic [NUM_QUEUES-1:0]    has_two;
  logic                     credit_ok;

  logic [INDEX_W:0]         occupancy;
  logic [INDEX_W:0]         occupancy_next;
  logic                     reorder_full;
  logic [INDEX_W-1:0]       tail;
  logic                     launch;
  logic                     send_legs;

  // KILL SWITCH
  // The kill register lives on the AXI side at the spine center and is registered here once more.
  always_ff @(posedge clk) begin
    if (!rst_n)
      kill_q <= 1'b1;
    else
      kill_q <= kill;
  end

  // DESCRIPTOR CHECKS
  assign order_type = head_desc[DESC_TYPE_LSB +: 4];
  assign is_single = order_type == TYPE_SINGLE;
  assign is_spread = order_type == TYPE_SPREAD;
  assign quantity = head_desc[DESC_QTY_LSB +: 32];
  assign slot_a = head_desc[DESC_SLOT_A_LSB +: SLOT_W];
  assign slot_b = head_desc[DESC_SLOT_B_LSB +: SLOT_W];

  assign reserved_set = is_spread ? |(head_desc & DESC_RESERVED_SPREAD) : |(head_desc & DESC_RESERVED_SINGLE);
  assign bad_quantity = quantity == 32'd0 || |quantity[31:QTY_W];
  assign same_slot = slot_a == slot_b;

  always_comb begin
    if (!is_single && !is_spread)
      reason = REASON_BAD_TYPE;
    else if (reserved_set)
      reason = REASON_RESERVED;
    else if (bad_quantity)
      reason = REASON_BAD_QTY;
    else if (is_spread && same_slot)
      reason = REASON_SAME_SLOT;
    else if (kill_q)
      reason = REASON_KILLED;
    else
      reason = REASON_NONE;
  end

  assign rejected = reason != REASON_NONE;

  // CREDIT CHECK
  // Both legs of a spread on one sub-bank need two credits of the same queue.
  assign queue_a = {slot_bank(slot_a), slot_sub_bank(slot_a)};
  assign queue_b = {slot_bank(slot_b), slot_sub_bank(slot_b)};

  always_comb begin
    if (!is_spread)
      credit_ok = has_one[queue_a];
    else if (queue_a == queue_b)
      credit_ok = has_two[queue_a];
    else
      credit_ok = has_one[queue_a] && has_one[queue_b];
  end

  assign launch = head_valid && !reorder_full && (rejected || credit_ok);
  assign send_legs = launch && !rejected;
  assign head_pop = launch;

  // CREDIT COUNTERS
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_credit
    logic [1:0]          used;
    logic [CREDIT_W-1:0] count_next;

    always_comb begin
      used = 2'd0;
      if (send_legs && queue_a == queue)
        used = used + 2'd1;
      if (send_legs && is_spread && queue_b == queue)
        used = used + 2'd1;
    end

    assign count_next = credit_count[queue] + {{(CREDIT_W-1){1'b0}}, credit_return[queue]} - {{(CREDIT_W-2){1'b0}}, used};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[queue] <= CREDIT_W'(QUEUE_DEPTH);
        has_one[queue] <= 1'b1;
        has_two[queue] <= 1'b1;
      end else begin
        credit_count[queue] <= count_next;
        has_one[queue] <= count_next != '0;
        has_two[queue] <= count_next > CREDIT_W'(1);
      end
    end
  end

  // REORDER ALLOCATION
  assign occupancy_next = occupancy + (INDEX_W+1)'(launch) - (INDEX_W+1)'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      reorder_full <= 1'b0;
      tail <= '0;
    end else begin
      occupancy <= occupancy_next;
      reorder_full <= occupancy_next == (INDEX_W+1)'(REORDER_DEPTH);
      if (launch)
        tail <= tail + 1'b1;
    end
  end

  assign tag_write = launch;
  assign tag_index = tail;
  assign tag_value = head_desc[DESC_TAG_LSB +: TAG_W];

  // LAUNCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leg_a_valid <= '0;
      leg_b_valid <= '0;
      alloc_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        leg_a_valid[bank] <= send_legs && slot_bank(slot_a) == 3'(bank);
        leg_b_valid[bank] <= send_legs && is_spread && slot_bank(slot_b) == 3'(bank);
      end
      alloc_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      leg_a.sub_bank <= slot_sub_bank(slot_a);
      leg_a.row <= slot_row(slot_a);
      leg_a.side <= head_desc[DESC_SIDE_BIT];
      leg_a.qty <= quantity[QTY_W-1:0];
      leg_a.spread <= is_spread;
      leg_a.index <= tail;
      leg_b.sub_bank <= slot_sub_bank(slot_b);
      leg_b.row <= slot_row(slot_b);
      leg_b.side <= !head_desc[DESC_SIDE_BIT];
      leg_b.qty <= quantity[QTY_W-1:0];
      leg_b.spread <= 1'b1;
      leg_b.index <= tail;
      alloc_index <= tail;
      alloc_spread <= is_spread;
      alloc_rejected <= rejected;
      alloc_reason <= reason;
    end
  end

endmodule
