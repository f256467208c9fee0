// One sub-bank: request queues, issue select and the read, check and write-back pipeline.
module ptr_sub_bank
  import ptr_pkg::*;
#(
  parameter int STAMP_W    = 12,
  parameter int TICKET_W   = 6,
  parameter int ENTRY_BITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [STAMP_W-1:0]            now,

  // LEGS, BY LANE AND LEG
  input  logic [1:0][1:0]               leg_valid,
  input  logic [1:0][1:0][ROW_W-1:0]    leg_row,
  input  logic [1:0][1:0]               leg_side,
  input  logic [1:0][1:0][QTY_W-1:0]    leg_qty,
  input  logic [1:0][1:0]               leg_spread,
  input  logic [1:0][1:0][INDEX_W-1:0]  leg_index,
  input  logic [1:0][1:0]               leg_granted,
  input  logic [1:0][1:0][TICKET_W-1:0] leg_tag,
  input  logic [1:0]                    grant_valid,
  input  logic [1:0][TICKET_W-1:0]      grant_ticket,
  input  logic [1:0][ENTRY_BITS-1:0]    grant_entry,

  // EXECUTION REPORTS
  input  logic                          report_valid,
  input  logic [ROW_W-1:0]              report_row,
  input  logic                          report_side,
  input  logic                          report_cancel,
  input  logic [QTY_W-1:0]              report_qty,

  // RELEASES
  input  logic                          release_valid,
  input  logic [STAMP_W-1:0]            release_stamp,
  input  logic [ROW_W-1:0]              release_row,
  input  logic                          release_side,
  input  logic [QTY_W-1:0]              release_qty,
  output logic                          release_issue,

  // MAINTENANCE
  input  logic                          maint_valid,
  input  logic [STAMP_W-1:0]            maint_stamp,
  input  logic [2:0]                    maint_op,
  input  logic [ROW_W-1:0]              maint_row,
  input  logic [63:0]                   maint_word,
  input  logic [63:0]                   maint_position_low,
  output logic                          maint_issue,
  output logic                          maint_done,
  output logic [127:0]                  read_position,
  output logic [63:0]                   read_limits,

  // PENDING ENTRIES
  output logic                          record_valid,
  output logic [ENTRY_BITS-1:0]         record_entry,
  output logic [ROW_W-1:0]              record_row,
  output logic                          record_side,
  output logic [QTY_W-1:0]              record_qty,
  output logic                          failed_valid,
  output logic [ENTRY_BITS-1:0]         failed_entry,

  // RESULT, CREDITS AND EVENTS
  output logic                          result_valid,
  output logic [10+ENTRY_BITS-1:0]      result_data,
  output logic                          credit_lane0,
  output logic                          credit_lane1,
  output logic                          credit_exe,
  output logic                          saturation_event,
  output logic                          parity_event
);

  typedef enum logic [2:0] {
    KIND_LEG,
    KIND_FILL,
    KIND_CANCEL,
    KIND_RELEASE,
    KIND_LIMIT,
    KIND_POSITION,
    KIND_READ
  } kind_e;

  // source order is the tie order
  localparam int SOURCES        = 5;
  localparam int SOURCE_LANE0   = 0;
  localparam int SOURCE_LANE1   = 1;
  localparam int SOURCE_REPORT  = 2;
  localparam int SOURCE_RELEASE = 3;
  localparam int SOURCE_MAINT   = 4;

  // QUEUES
  logic [1:0]                   lane_eligible;
  logic [1:0][STAMP_W-1:0]      lane_stamp;
  logic [1:0][ROW_W-1:0]        lane_row;
  logic [1:0]                   lane_side;
  logic [1:0][QTY_W-1:0]        lane_qty;
  logic [1:0]                   lane_spread;
  logic [1:0][INDEX_W-1:0]      lane_index;
  logic [1:0]                   lane_leg;
  logic [1:0][ENTRY_BITS-1:0]   lane_entry;
  logic                         report_head_valid;
  logic [STAMP_W-1:0]           report_stamp;
  logic [ROW_W-1:0]             report_head_row;
  logic                         report_head_side;
  logic                         report_head_cancel;
  logic [QTY_W-1:0]             report_head_qty;
  logic [SOURCES-1:0]           grant;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    ptr_bank_lane_queue #(
      .STAMP_W   (STAMP_W),
      .TICKET_W  (TICKET_W),
      .ENTRY_BITS(ENTRY_BITS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .now          (now),
      .push_valid   (leg_valid[lane]),
      .push_row     (leg_row[lane]),
      .push_side    (leg_side[lane]),
      .push_qty     (leg_qty[lane]),
      .push_spread  (leg_spread[lane]),
      .push_index   (leg_index[lane]),
      .push_granted (leg_granted[lane]),
      .push_tag     (leg_tag[lane]),
      .grant_valid  (grant_valid),
      .grant_ticket (grant_ticket),
      .grant_entry  (grant_entry),
      .pop          (grant[lane]),
      .head_eligible(lane_eligible[lane]),
      .head_stamp   (lane_stamp[lane]),
      .head_row     (lane_row[lane]),
      .head_side    (lane_side[lane]),
      .head_qty     (lane_qty[lane]),
      .head_spread  (lane_spread[lane]),
      .head_index   (lane_index[lane]),
      .head_leg     (lane_leg[lane]),
      .head_entry   (lane_entry[lane])
    );
  end

  ptr_bank_report_queue #(
    .STAMP_W(STAMP_W)
  ) u_report_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .now        (now),
    .push_valid (report_valid),
    .push_row   (report_row),
    .push_side  (report_side),
    .push_cancel(report_cancel),
    .push_qty   (report_qty),
    .pop        (grant[SOURCE_REPORT]),
    .head_valid (report_head_valid),
    .head_stamp (report_stamp),
    .head_row   (report_head_row),
    .head_side  (report_head_side),
    .head_cancel(report_head_cancel),
    .head_qty   (report_head_qty)
  );

  // ISSUE SELECT
  logic [SOURCES-1:0]                request;
  logic [SOURCES-1:0][STAMP_W-1:0]   stamp;
  kind_e                             maint_kind;

  assign request = {maint_valid, release_valid, report_head_valid, lane_eligible};
  assign stamp = {maint_stamp, release_stamp, report_stamp, lane_stamp};

  ptr_bank_issue_select #(
    .SOURCES(SOURCES),
    .STAMP_W(STAMP_W)
  ) u_select (
    .now    (now),
    .request(request),
    .stamp  (stamp),
    .grant  (grant)
  );

  assign release_issue = grant[SOURCE_RELEASE];
  assign maint_issue = grant[SOURCE_MAINT];

  always_comb begin
    unique case (maint_op)
      MAINT_POS_HIGH: maint_kind = KIND_POSITION;
      MAINT_READ:     maint_kind = KIND_READ;
      default:        maint_kind = KIND_LIMIT;
    endcase
  end

  // ISSUE REGISTER
  logic                         issue_valid;
  kind_e                        issue_kind;
  logic [ROW_W-1:0]             issue_row;
  logic                         issue_side;
  logic [QTY_W-1:0]             issue_qty;
  logic                         issue_lane;
  logic [INDEX_W-1:0]           issue_index;
  logic                         issue_leg;
  logic                         issue_spread;
  logic [ENTRY_BITS-1:0]        issue_entry;

  logic [2:0]                   select_kind;
  logic [ROW_W-1:0]             select_row;
  logic                         select_side;
  logic [QTY_W-1:0]             select_qty;
  logic [INDEX_W-1:0]           select_index;
  logic                         select_leg;
  logic                         select_spread;
  logic [ENTRY_BITS-1:0]        select_entry;
  logic [2:0]                   report_kind;

  assign report_kind = report_head_cancel ? KIND_CANCEL : KIND_FILL;

  // The heads are merged by AND-OR on the one-hot grant to keep the select shallow.
  always_comb begin
    select_kind = ({3{grant[SOURCE_REPORT]}} & report_kind)
                | ({3{grant[SOURCE_RELEASE]}} & KIND_RELEASE)
                | ({3{grant[SOURCE_MAINT]}} & maint_kind);
    select_row = ({ROW_W{grant[SOURCE_REPORT]}} & report_head_row)
               | ({ROW_W{grant[SOURCE_RELEASE]}} & release_row)
               | ({ROW_W{grant[SOURCE_MAINT]}} & maint_row);
    select_side = (grant[SOURCE_REPORT] & report_head_side)
                | (grant[SOURCE_RELEASE] & release_side);
    select_qty = ({QTY_W{grant[SOURCE_REPORT]}} & report_head_qty)
               | ({QTY_W{grant[SOURCE_RELEASE]}} & release_qty);
    select_index = '0;
    select_leg = 1'b0;
    select_spread = 1'b0;
    select_entry = '0;
    for (int lane = 0; lane < 2; lane++) begin
      select_row |= {ROW_W{grant[lane]}} & lane_row[lane];
      select_side |= grant[lane] & lane_side[lane];
      select_qty |= {QTY_W{grant[lane]}} & lane_qty[lane];
      select_index |= {INDEX_W{grant[lane]}} & lane_index[lane];
      select_leg |= grant[lane] & lane_leg[lane];
      select_spread |= grant[lane] & lane_spread[lane];
      select_entry |= {ENTRY_BITS{grant[lane]}} & lane_entry[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= kind_e'(select_kind);
    issue_row <= select_row;
    issue_side <= select_side;
    issue_qty <= select_qty;
    issue_lane <= grant[SOURCE_LANE1];
    issue_index <= select_index;
    issue_leg <= select_leg;
    issue_spread <= select_spread;
    issue_entry <= select_entry;
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_lane0 <= 1'b0;
      credit_lane1 <= 1'b0;
      credit_exe <= 1'b0;
    end else begin
      credit_lane0 <= grant[SOURCE_LANE0];
      credit_lane1 <= grant[SOURCE_LANE1];
      credit_exe <= grant[SOURCE_REPORT];
    end
  end

  // PENDING RECORD
  assign record_valid = issue_valid && issue_kind == KIND_LEG && issue_spread;
  assign record_entry = issue_entry;
  assign record_row = issue_row;
  assign record_side = issue_side;
  assign record_qty = issue_qty;

  // MEMORIES
  // Every issue reads its position row, so the execute register always holds the row's current
  // value and can be forwarded whatever the request was.
  logic [127:0]                 memory_position;
  logic [63:0]                  limit_word;
  logic                         limit_enable;
  logic                         execute_write;
  logic [ROW_W-1:0]             execute_row;
  logic [127:0]                 execute_position;

  assign limit_enable = issue_valid
                     && (issue_kind == KIND_LEG || issue_kind == KIND_LIMIT || issue_kind == KIND_READ);

  ptr_position_ram u_positions (
    .clk         (clk),
    .read_enable (issue_valid),
    .read_row    (issue_row),
    .read_data   (memory_position),
    .write_enable(execute_write),
    .write_row   (execute_row),
    .write_data  (execute_position)
  );

  ptr_limit_ram u_limits (
    .clk       (clk),
    .enable    (limit_enable),
    .write     (issue_kind == KIND_LIMIT),
    .row       (issue_row),
    .write_data(maint_word),
    .read_data (limit_word)
  );

  // READ REGISTER
  logic                         read_valid;
  kind_e                        read_kind;
  logic [ROW_W-1:0]             read_row;
  logic                         read_side;
  logic [QTY_W-1:0]             read_qty;
  logic                         read_lane;
  logic [INDEX_W-1:0]           read_index;
  logic                         read_leg;
  logic                         read_spread;
  logic [ENTRY_BITS-1:0]        read_entry;
  logic                         read_forward_one;    // previous request on the same row
  logic                         read_forward_two;    // request two ahead on the same row
  logic                         execute_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_row <= issue_row;
    read_side <= issue_side;
    read_qty <= issue_qty;
    read_lane <= issue_lane;
    read_index <= issue_index;
    read_leg <= issue_leg;
    read_spread <= issue_spread;
    read_entry <= issue_entry;
    read_forward_one <= read_valid && read_row == issue_row;
    read_forward_two <= execute_valid && execute_row == issue_row;
  end

  // EXECUTE
  // The request two ahead writes its row at the edge this request reads it, and the macro leaves
  // that read undefined, so the write-back copy replaces the memory data. Both position sources
  // are checked in parallel and the previous request's result is chosen last.
  logic [127:0]                 writeback_position;
  logic [127:0]                 base_position;
  logic                         parity_error;
  logic                         reserve;
  logic                         fill;
  logic                         decrement;
  logic [1:0]                   pass;
  logic [1:0][1:0]              check;
  logic [1:0][127:0]            next_position;
  logic [1:0]                   saturation;
  logic                         chosen_pass;
  logic [1:0]                   chosen_check;
  logic [127:0]                 chosen_position;
  logic                         chosen_saturation;
  logic [127:0]                 final_position;

  assign base_position = read_forward_two ? writeback_position : memory_position;
  assign parity_error = ^limit_word[60:0];
  assign reserve = read_kind == KIND_LEG;
  assign fill = read_kind == KIND_FILL;
  assign decrement = read_kind == KIND_FILL || read_kind == KIND_CANCEL || read_kind == KIND_RELEASE;

  ptr_sub_bank_check u_check_memory (
    .position     (base_position),
    .side         (read_side),
    .qty          (read_qty),
    .limits       (limit_word[59:0]),
    .parity_error (parity_error),
    .reserve      (reserve),
    .fill         (fill),
    .decrement    (decrement),
    .pass         (pass[0]),
    .check        (check[0]),
    .next_position(next_position[0]),
    .saturation   (saturation[0])
  );

  ptr_sub_bank_check u_check_forward (
    .position     (execute_position),
    .side         (read_side),
    .qty          (read_qty),
    .limits       (limit_word[59:0]),
    .parity_error (parity_error),
    .reserve      (reserve),
    .fill         (fill),
    .decrement    (decrement),
    .pass         (pass[1]),
    .check        (check[1]),
    .next_position(next_position[1]),
    .saturation   (saturation[1])
  );

  assign chosen_pass = read_forward_one ? pass[1] : pass[0];
  assign chosen_check = read_forward_one ? check[1] : check[0];
  assign chosen_position = read_forward_one ? next_position[1] : next_position[0];
  assign chosen_saturation = read_forward_one ? saturation[1] : saturation[0];
  assign final_position = read_kind == KIND_POSITION ? {maint_word, maint_position_low} : chosen_position;

  assign maint_done = read_valid && (read_kind == KIND_LIMIT || read_kind == KIND_POSITION || read_kind == KIND_READ);
  assign read_position = chosen_position;
  assign read_limits = limit_word;

  // EXECUTE REGISTER
  localparam int RESULT_PASS = ENTRY_BITS + 2;   // pass bit of result_t

  logic                         execute_spread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_write <= 1'b0;
      result_valid <= 1'b0;
      saturation_event <= 1'b0;
      parity_event <= 1'b0;
    end else begin
      execute_valid <= read_valid;
      execute_write <= read_valid && ((reserve && chosen_pass) || decrement || read_kind == KIND_POSITION);
      result_valid <= read_valid && reserve;
      saturation_event <= read_valid && decrement && chosen_saturation;
      parity_event <= read_valid && reserve && parity_error;
    end
  end

  always_ff @(posedge clk) begin
    execute_row <= read_row;
    execute_position <= final_position;
    execute_spread <= read_spread;
    result_data <= {read_lane, read_index, read_leg, chosen_pass, chosen_check, read_entry};
  end

  assign failed_valid = result_valid && execute_spread && !result_data[RESULT_PASS];
  assign failed_entry = result_data[ENTRY_BITS-1:0];

  // WRITE-BACK REGISTER
  always_ff @(posedge clk) begin
    writeback_position <= execute_position;
  end

endmodule
