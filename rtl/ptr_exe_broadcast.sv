// Execution-report check, credits and broadcast register at the spine center.
module ptr_exe_broadcast
  import ptr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // NORTH INGRESS
  input  logic                   head_valid,
  input  logic [95:0]            head_data,
  output logic                   head_pop,

  // CREDITS
  input  logic [NUM_BANKS*2-1:0] credit_return,   // bank b, sub-bank s at bit 2b+s

  // BROADCAST REGISTER
  output logic [NUM_BANKS-1:0]   exe_valid,
  output exe_req_t               exe_req,

  // COUNTER EVENTS
  output logic                   report_sent,
  output logic                   report_dropped
);

  localparam int NUM_QUEUES = NUM_BANKS * 2;

  logic [SLOT_W-1:0]             slot;
  logic [1:0]                    kind;
  logic [QTY_W-1:0]              quantity;
  logic                          malformed;
  logic [$clog2(NUM_QUEUES)-1:0] queue;
  logic [CREDIT_W-1:0]           credit_count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]         has_one;
  logic                          send;

  // REPORT CHECK
  assign slot = head_data[EXE_SLOT_LSB +: SLOT_W];
  assign kind = head_data[EXE_KIND_LSB +: 2];
  assign quantity = head_data[EXE_QTY_LSB +: QTY_W];
  assign malformed = (kind != EXE_FILL && kind != EXE_CANCEL) || |(head_data & EXE_RESERVED) || quantity == '0;
  assign queue = {slot_bank(slot), slot_sub_bank(slot)};

  // A malformed report is popped without a credit.
  assign send = head_valid && !malformed && has_one[queue];
  assign head_pop = send || (head_valid && malformed);

  // CREDIT COUNTERS
  for (genvar index = 0; index < NUM_QUEUES; index++) begin : g_credit
    logic [CREDIT_W-1:0] count_next;

    assign count_next = credit_count[index] + {{(CREDIT_W-1){1'b0}}, credit_return[index]}
                        - {{(CREDIT_W-1){1'b0}}, send && queue == index};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[index] <= CREDIT_W'(QUEUE_DEPTH);
        has_one[index] <= 1'b1;
      end else begin
        credit_count[index] <= count_next;
        has_one[index] <= count_next != '0;
      end
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exe_valid <= '0;
      report_sent <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        exe_valid[bank] <= send && slot_bank(slot) == 3'(bank);
      end
      report_sent <= send;
      report_dropped <= head_valid && malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      exe_req.sub_bank <= slot_sub_bank(slot);
      exe_req.row <= slot_row(slot);
      exe_req.side <= head_data[EXE_SIDE_BIT];
      exe_req.cancel <= kind == EXE_CANCEL;
      exe_req.qty <= quantity;
    end
  end

endmodule
