// One bank partition: 512 slots in two sub-banks with their request matrix.
module ptr_bank
  import ptr_pkg::*;
#(
  parameter int PENDING_SPREADS = ptr_pkg::PENDING_SPREADS
) (
  input  logic                        clk,
  input  logic                        rst_n,           // synchronous, from the top
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // LEGS
  input  logic [LEG_SLOTS-1:0]        leg_valid,
  input  logic [LEG_SLOTS*36-1:0]     leg_data,        // leg_t per slot, slot 0 in the low bits

  // EXECUTION REPORTS
  input  logic                        exe_valid,
  input  logic [30:0]                 exe_data,        // exe_req_t

  // VERDICTS ON PENDING ENTRIES
  input  logic [PENDING_SPREADS-1:0]  verdict_commit,
  input  logic [PENDING_SPREADS-1:0]  verdict_release,

  // MAINTENANCE
  input  logic                        maint_valid,
  input  logic [2:0]                  maint_op,
  input  logic                        maint_sub_bank,
  input  logic [ROW_W-1:0]            maint_row,
  input  logic [63:0]                 maint_data,
  output logic                        maint_resp_valid,
  output logic                        maint_resp_last,
  output logic [63:0]                 maint_resp_data,

  // RESULTS AND CREDITS
  output logic [1:0]                  result_valid,    // per sub-bank
  output logic [2*(10+$clog2(PENDING_SPREADS))-1:0] result_data, // result_t per sub-bank
  output logic [1:0]                  credit_lane0,
  output logic [1:0]                  credit_lane1,
  output logic [1:0]                  credit_exe,
  output logic [3:0]                  status_event
);

  localparam int ENTRY_BITS = $clog2(PENDING_SPREADS);
  localparam int RESULT_W   = 10 + ENTRY_BITS;

  // A request may wait behind every older order the two reorder buffers hold, each bounded by one
  // pass through the queues and the join. That is under 3,000 cycles, within the 12-bit stamp.
  localparam int STAMP_W    = 12;

  // Tickets count spread legs waiting for an entry, at most the 32 places of the lane queues.
  localparam int TICKET_W   = 6;

  // SCAN
  // Chains are stitched in the netlist.
  assign scan_out = '0;

  // PORT REGISTERS
  logic                       bank_rst_n;
  logic [LEG_SLOTS-1:0]       leg_valid_q;
  logic [LEG_SLOTS*36-1:0]    leg_data_q;
  logic                       exe_valid_q;
  logic [30:0]                exe_data_q;
  logic [PENDING_SPREADS-1:0] commit_q;
  logic [PENDING_SPREADS-1:0] release_q;
  logic                       maint_valid_q;
  logic [2:0]                 maint_op_q;
  logic                       maint_sub_bank_q;
  logic [ROW_W-1:0]           maint_row_q;
  logic [63:0]                maint_data_q;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      leg_valid_q <= '0;
      exe_valid_q <= 1'b0;
      commit_q <= '0;
      release_q <= '0;
      maint_valid_q <= 1'b0;
    end else begin
      leg_valid_q <= leg_valid;
      exe_valid_q <= exe_valid;
      commit_q <= verdict_commit;
      release_q <= verdict_release;
      maint_valid_q <= maint_valid;
    end
  end

  always_ff @(posedge clk) begin
    leg_data_q <= leg_data;
    exe_data_q <= exe_data;
    maint_op_q <= maint_op;
    maint_sub_bank_q <= maint_sub_bank;
    maint_row_q <= maint_row;
    maint_data_q <= maint_data;
  end

  // ARRIVAL STAMP
  logic [STAMP_W-1:0]         now;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // ARRIVALS
  leg_t                       leg        [LEG_SLOTS];
  exe_req_t                   report;
  logic [LEG_SLOTS-1:0]       arrive_spread;

  for (genvar slot = 0; slot < LEG_SLOTS; slot++) begin : g_leg
    assign leg[slot] = leg_data_q[36*slot +: 36];
    assign arrive_spread[slot] = leg_valid_q[slot] && leg[slot].spread;
  end

  assign report = exe_data_q;

  // PENDING SPREADS
  logic [LEG_SLOTS-1:0]              arrive_granted;
  logic [LEG_SLOTS-1:0][TICKET_W-1:0] arrive_tag;
  logic [1:0]                        grant_valid;
  logic [1:0][TICKET_W-1:0]           grant_ticket;
  logic [1:0][ENTRY_BITS-1:0]        grant_entry;
  logic [1:0]                        record_valid;
  logic [1:0][ENTRY_BITS-1:0]        record_entry;
  logic [1:0][ROW_W-1:0]             record_row;
  logic [1:0]                        record_side;
  logic [1:0][QTY_W-1:0]             record_qty;
  logic [1:0]                        failed_valid;
  logic [1:0][ENTRY_BITS-1:0]        failed_entry;
  logic [1:0]                        release_valid;
  logic [1:0][STAMP_W-1:0]           release_stamp;
  logic [1:0][ROW_W-1:0]             release_row;
  logic [1:0]                        release_side;
  logic [1:0][QTY_W-1:0]             release_qty;
  logic [1:0]                        release_issue;

  ptr_bank_pending_table #(
    .ENTRIES        (PENDING_SPREADS),
    .STAMP_W        (STAMP_W),
    .TICKET_W       (TICKET_W),
    .ENTRY_BITS     (ENTRY_BITS)
  ) u_pending (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .scan_en        (scan_en),
    .now            (now),
    .arrive         (arrive_spread),
    .arrive_granted (arrive_granted),
    .arrive_tag     (arrive_tag),
    .grant_valid    (grant_valid),
    .grant_ticket   (grant_ticket),
    .grant_entry    (grant_entry),
    .record_valid   (record_valid),
    .record_entry   (record_entry),
    .record_row     (record_row),
    .record_side    (record_side),
    .record_qty     (record_qty),
    .failed_valid   (failed_valid),
    .failed_entry   (failed_entry),
    .verdict_commit (commit_q),
    .verdict_release(release_q),
    .release_valid  (release_valid),
    .release_stamp  (release_stamp),
    .release_row    (release_row),
    .release_side   (release_side),
    .release_qty    (release_qty),
    .release_issue  (release_issue)
  );

  // MAINTENANCE
  logic [1:0]                 maint_request;
  logic [STAMP_W-1:0]         maint_stamp;
  logic [2:0]                 maint_request_op;
  logic [ROW_W-1:0]           maint_request_row;
  logic [63:0]                maint_word;
  logic [63:0]                maint_position_low;
  logic [1:0]                 maint_issue;
  logic [1:0]                 maint_done;
  logic [1:0][127:0]          read_position;
  logic [1:0][63:0]           read_limits;

  ptr_bank_maint #(
    .STAMP_W(STAMP_W)
  ) u_maint (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .now             (now),
    .command_valid   (maint_valid_q),
    .command_op      (maint_op_q),
    .command_sub_bank(maint_sub_bank_q),
    .command_row     (maint_row_q),
    .command_data    (maint_data_q),
    .request_valid   (maint_request),
    .request_stamp   (maint_stamp),
    .request_op      (maint_request_op),
    .request_row     (maint_request_row),
    .request_word    (maint_word),
    .position_low    (maint_position_low),
    .issue           (maint_issue),
    .done            (maint_done),
    .read_position   (read_position),
    .read_limits     (read_limits),
    .response_valid  (maint_resp_valid),
    .response_last   (maint_resp_last),
    .response_data   (maint_resp_data)
  );

  // SUB-BANKS
  logic [1:0]                 saturation_event;
  logic [1:0]                 parity_event;

  for (genvar b = 0; b < NUM_SUB_BANKS; b++) begin : g_sub_bank
    logic [1:0][1:0]                sub_leg_valid;
    logic [1:0][1:0][ROW_W-1:0]     sub_leg_row;
    logic [1:0][1:0]                sub_leg_side;
    logic [1:0][1:0][QTY_W-1:0]     sub_leg_qty;
    logic [1:0][1:0]                sub_leg_spread;
    logic [1:0][1:0][INDEX_W-1:0]   sub_leg_index;
    logic [1:0][1:0]                sub_leg_granted;
    logic [1:0][1:0][TICKET_W-1:0]  sub_leg_tag;

    // slot 2 * lane + leg
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      for (genvar part = 0; part < 2; part++) begin : g_part
        localparam int SLOT = 2 * lane + part;

        assign sub_leg_valid[lane][part] = leg_valid_q[SLOT] && leg[SLOT].sub_bank == b[0];
        assign sub_leg_row[lane][part] = leg[SLOT].row;
        assign sub_leg_side[lane][part] = leg[SLOT].side;
        assign sub_leg_qty[lane][part] = leg[SLOT].qty;
        assign sub_leg_spread[lane][part] = leg[SLOT].spread;
        assign sub_leg_index[lane][part] = leg[SLOT].index;
        assign sub_leg_granted[lane][part] = !leg[SLOT].spread || arrive_granted[SLOT];
        assign sub_leg_tag[lane][part] = arrive_tag[SLOT];
      end
    end

    ptr_sub_bank #(
      .STAMP_W   (STAMP_W),
      .TICKET_W  (TICKET_W),
      .ENTRY_BITS(ENTRY_BITS)
    ) u_sub_bank (
      .clk               (clk),
      .rst_n             (bank_rst_n),
      .scan_en           (scan_en),
      .now               (now),
      .leg_valid         (sub_leg_valid),
      .leg_row           (sub_leg_row),
      .leg_side          (sub_leg_side),
      .leg_qty           (sub_leg_qty),
      .leg_spread        (sub_leg_spread),
      .leg_index         (sub_leg_index),
      .leg_granted       (sub_leg_granted),
      .leg_tag           (sub_leg_tag),
      .grant_valid       (grant_valid),
      .grant_ticket      (grant_ticket),
      .grant_entry       (grant_entry),
      .report_valid      (exe_valid_q && report.sub_bank == b[0]),
      .report_row        (report.row),
      .report_side       (report.side),
      .report_cancel     (report.cancel),
      .report_qty        (report.qty),
      .release_valid     (release_valid[b]),
      .release_stamp     (release_stamp[b]),
      .release_row       (release_row[b]),
      .release_side      (release_side[b]),
      .release_qty       (release_qty[b]),
      .release_issue     (release_issue[b]),
      .maint_valid       (maint_request[b]),
      .maint_stamp       (maint_stamp),
      .maint_op          (maint_request_op),
      .maint_row         (maint_request_row),
      .maint_word        (maint_word),
      .maint_position_low(maint_position_low),
      .maint_issue       (maint_issue[b]),
      .maint_done        (maint_done[b]),
      .read_position     (read_position[b]),
      .read_limits       (read_limits[b]),
      .record_valid      (record_valid[b]),
      .record_entry      (record_entry[b]),
      .record_row        (record_row[b]),
      .record_side       (record_side[b]),
      .record_qty        (record_qty[b]),
      .failed_valid      (failed_valid[b]),
      .failed_entry      (failed_entry[b]),
      .result_valid      (result_valid[b]),
      .result_data       (result_data[RESULT_W*b +: RESULT_W]),
      .credit_lane0      (credit_lane0[b]),
      .credit_lane1      (credit_lane1[b]),
      .credit_exe        (credit_exe[b]),
      .saturation_event  (saturation_event[b]),
      .parity_event      (parity_event[b])
    );
  end

  // STATUS
  assign status_event = {parity_event, saturation_event};

endmodule
