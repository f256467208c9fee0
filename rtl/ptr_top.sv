// Pre-trade position-limit engine: order ingress, eight bank partitions and the join unit.
module ptr_top
  import ptr_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ORDER LANES
  input  logic         ord0_valid,
  output logic         ord0_ready,
  input  logic [127:0] ord0_desc,
  input  logic         ord1_valid,
  output logic         ord1_ready,
  input  logic [127:0] ord1_desc,

  // DECISIONS
  output logic         dec0_valid,
  output logic [31:0]  dec0_data,
  output logic         dec1_valid,
  output logic [31:0]  dec1_data,

  // EXECUTION REPORTS
  input  logic         exe_valid,
  output logic         exe_ready,
  input  logic [95:0]  exe_data,

  // AXI4-LITE SLAVE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // STATUS
  output logic         sts_kill,
  output logic         sts_alarm
);

  localparam int RESULT_W = $bits(result_t);
  localparam int NUM_PORTS = NUM_BANKS * 2;

  // RESETS
  logic core_gate_rst_n;                     // two clk edges ahead of the core logic
  logic core_early_rst_n;
  logic core_rst_n;
  logic bank_rst_n;                          // core reset registered at the spine center
  logic axi_early_rst_n;
  logic axi_logic_rst_n;

  // The core synchronizer has four stages, so the AXI gate of core-side transfers can take a settled stage
  // that is still two clk edges ahead of the core logic.
  ptr_reset_sync #(
    .STAGES(4)
  ) u_core_reset (
    .clk          (clk),
    .raw_rst_n    (rst_n),
    .settled_rst_n(core_gate_rst_n),
    .early_rst_n  (core_early_rst_n),
    .rst_n        (core_rst_n)
  );

  ptr_reset_sync #(
    .STAGES(3)
  ) u_axi_reset (
    .clk          (axi_clk),
    .raw_rst_n    (axi_rst_n),
    .settled_rst_n(),
    .early_rst_n  (axi_early_rst_n),
    .rst_n        (axi_logic_rst_n)
  );

  // LANE SIGNALS
  logic [NUM_LANES-1:0]                    ord_valid;
  logic [NUM_LANES-1:0]                    ord_ready;
  logic [NUM_LANES-1:0][127:0]             ord_desc;
  logic [NUM_LANES-1:0]                    dec_valid;
  logic [NUM_LANES-1:0][31:0]              dec_data;
  logic [NUM_LANES-1:0]                    order_taken;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]     leg_a_valid;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0]     leg_b_valid;
  leg_t [NUM_LANES-1:0]                    leg_a;
  leg_t [NUM_LANES-1:0]                    leg_b;
  logic [NUM_LANES-1:0]                    launch_alloc_valid;
  logic [NUM_LANES-1:0][INDEX_W-1:0]       launch_alloc_index;
  logic [NUM_LANES-1:0]                    launch_alloc_spread;
  logic [NUM_LANES-1:0]                    launch_alloc_rejected;
  logic [NUM_LANES-1:0][3:0]               launch_alloc_reason;
  logic [NUM_LANES-1:0][NUM_PORTS-1:0]     lane_credit;
  logic [NUM_LANES-1:0]                    retire_valid;
  logic [NUM_LANES-1:0]                    retire_pass;
  logic [NUM_LANES-1:0]                    retire_failed_leg;
  logic [NUM_LANES-1:0][3:0]               retire_reason;
  logic                                    kill_axi;
  logic                                    kill_spine;

  assign ord_valid = {ord1_valid, ord0_valid};
  assign ord_desc = {ord1_desc, ord0_desc};
  assign ord0_ready = ord_ready[0];
  assign ord1_ready = ord_ready[1];
  assign dec0_valid = dec_valid[0];
  assign dec0_data = dec_data[0];
  assign dec1_valid = dec_valid[1];
  assign dec1_data = dec_data[1];

  // WEST END: INGRESS, DECODE AND DECISION OUTPUT
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic               head_valid;
    logic               head_pop;
    logic [127:0]       head_desc;
    logic               tag_write;
    logic [INDEX_W-1:0] tag_index;
    logic [TAG_W-1:0]   tag_value;

    ptr_skid_buffer #(
      .WIDTH(128)
    ) u_ingress (
      .clk        (clk),
      .early_rst_n(core_early_rst_n),
      .rst_n      (core_rst_n),
      .in_valid   (ord_valid[lane]),
      .in_ready   (ord_ready[lane]),
      .in_data    (ord_desc[lane]),
      .out_valid  (head_valid),
      .out_pop    (head_pop),
      .out_data   (head_desc),
      .taken      (order_taken[lane])
    );

    ptr_lane_decode u_decode (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .head_valid    (head_valid),
      .head_desc     (head_desc),
      .head_pop      (head_pop),
      .kill          (kill_spine),
      .credit_return (lane_credit[lane]),
      .retire        (dec_valid[lane]),
      .tag_write     (tag_write),
      .tag_index     (tag_index),
      .tag_value     (tag_value),
      .leg_a_valid   (leg_a_valid[lane]),
      .leg_b_valid   (leg_b_valid[lane]),
      .leg_a         (leg_a[lane]),
      .leg_b         (leg_b[lane]),
      .alloc_valid   (launch_alloc_valid[lane]),
      .alloc_index   (launch_alloc_index[lane]),
      .alloc_spread  (launch_alloc_spread[lane]),
      .alloc_rejected(launch_alloc_rejected[lane]),
      .alloc_reason  (launch_alloc_reason[lane])
    );

    ptr_decision_out u_decision (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .tag_write        (tag_write),
      .tag_index        (tag_index),
      .tag_value        (tag_value),
      .retire_valid     (retire_valid[lane]),
      .retire_pass      (retire_pass[lane]),
      .retire_failed_leg(retire_failed_leg[lane]),
      .retire_reason    (retire_reason[lane]),
      .dec_valid        (dec_valid[lane]),
      .dec_data         (dec_data[lane])
    );
  end

  // SPINE CENTER: REPEATERS
  logic [NUM_BANKS-1:0][LEG_SLOTS-1:0]     leg_valid;
  logic [LEG_SLOTS*$bits(leg_t)-1:0]       leg_data;
  logic [NUM_LANES-1:0]                    alloc_valid;
  logic [NUM_LANES-1:0][INDEX_W-1:0]       alloc_index;
  logic [NUM_LANES-1:0]                    alloc_spread;
  logic [NUM_LANES-1:0]                    alloc_rejected;
  logic [NUM_LANES-1:0][3:0]               alloc_reason;
  logic [NUM_BANKS-1:0][1:0]               bank_credit_lane0;
  logic [NUM_BANKS-1:0][1:0]               bank_credit_lane1;
  logic [NUM_BANKS-1:0][1:0]               bank_credit_exe;
  logic [NUM_BANKS-1:0][3:0]               bank_status_event;
  logic [NUM_PORTS-1:0]                    exe_credit;
  logic [NUM_BANKS-1:0][3:0]               status_event;

  ptr_spine_repeater u_repeater (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .leg_a_valid_in   (leg_a_valid),
    .leg_b_valid_in   (leg_b_valid),
    .leg_a_in         (leg_a),
    .leg_b_in         (leg_b),
    .leg_valid        (leg_valid),
    .leg_data         (leg_data),
    .alloc_valid_in   (launch_alloc_valid),
    .alloc_index_in   (launch_alloc_index),
    .alloc_spread_in  (launch_alloc_spread),
    .alloc_rejected_in(launch_alloc_rejected),
    .alloc_reason_in  (launch_alloc_reason),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_spread     (alloc_spread),
    .alloc_rejected   (alloc_rejected),
    .alloc_reason     (alloc_reason),
    .credit_lane0_in  (bank_credit_lane0),
    .credit_lane1_in  (bank_credit_lane1),
    .credit_exe_in    (bank_credit_exe),
    .status_event_in  (bank_status_event),
    .credit_lane0     (lane_credit[0]),
    .credit_lane1     (lane_credit[1]),
    .credit_exe       (exe_credit),
    .status_event     (status_event),
    .kill_in          (kill_axi),
    .kill             (kill_spine),
    .bank_rst_n       (bank_rst_n)
  );

  // SPINE CENTER: JOIN
  logic [NUM_PORTS-1:0]                    result_valid;
  logic [NUM_BANKS-1:0][2*RESULT_W-1:0]    bank_result_data;
  result_t [NUM_PORTS-1:0]                 result;
  logic [NUM_BANKS-1:0][PENDING_SPREADS-1:0] verdict_commit;
  logic [NUM_BANKS-1:0][PENDING_SPREADS-1:0] verdict_release;

  assign result = bank_result_data;

  ptr_join u_join (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_spread     (alloc_spread),
    .alloc_rejected   (alloc_rejected),
    .alloc_reason     (alloc_reason),
    .result_valid     (result_valid),
    .result           (result),
    .verdict_commit   (verdict_commit),
    .verdict_release  (verdict_release),
    .retire_valid     (retire_valid),
    .retire_pass      (retire_pass),
    .retire_failed_leg(retire_failed_leg),
    .retire_reason    (retire_reason)
  );

  // EXECUTION REPORTS
  logic                 exe_head_valid;
  logic                 exe_head_pop;
  logic [95:0]          exe_head_data;
  logic [NUM_BANKS-1:0] exe_bank_valid;
  exe_req_t             exe_req;
  logic                 report_sent;
  logic                 report_dropped;

  ptr_skid_buffer #(
    .WIDTH(96)
  ) u_exe_ingress (
    .clk        (clk),
    .early_rst_n(core_early_rst_n),
    .rst_n      (core_rst_n),
    .in_valid   (exe_valid),
    .in_ready   (exe_ready),
    .in_data    (exe_data),
    .out_valid  (exe_head_valid),
    .out_pop    (exe_head_pop),
    .out_data   (exe_head_data),
    .taken      ()
  );

  ptr_exe_broadcast u_exe_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .head_valid    (exe_head_valid),
    .head_data     (exe_head_data),
    .head_pop      (exe_head_pop),
    .credit_return (exe_credit),
    .exe_valid     (exe_bank_valid),
    .exe_req       (exe_req),
    .report_sent   (report_sent),
    .report_dropped(report_dropped)
  );

  // AXI SLAVE
  logic               cmd_request;
  logic [SLOT_W-1:0]  cmd_slot;
  logic [2:0]         cmd_code;
  logic [127:0]       cmd_positions;
  logic [59:0]        cmd_limits;
  logic [3:0]         cmd_check;
  logic               cmd_ack;
  logic [127:0]       read_positions;
  logic [63:0]        read_limit_word;
  logic               count_request;
  logic [2:0]         count_index;
  logic               count_ack;
  logic [31:0]        count_value;
  logic [2:0]         alarm_event;

  ptr_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .pin_rst_n       (axi_rst_n),
    .early_rst_n     (axi_early_rst_n),
    .rst_n           (axi_logic_rst_n),
    .core_gate_rst_n (core_gate_rst_n),
    .core_rst_n      (bank_rst_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .sts_kill        (sts_kill),
    .sts_alarm       (sts_alarm),
    .cmd_request     (cmd_request),
    .cmd_slot        (cmd_slot),
    .cmd_code        (cmd_code),
    .cmd_positions   (cmd_positions),
    .cmd_limits      (cmd_limits),
    .cmd_check       (cmd_check),
    .cmd_ack         (cmd_ack),
    .read_positions  (read_positions),
    .read_limit_word (read_limit_word),
    .count_request   (count_request),
    .count_index     (count_index),
    .count_ack       (count_ack),
    .count_value     (count_value),
    .kill            (kill_axi),
    .alarm_event     (alarm_event)
  );

  // MAINTENANCE AND COUNTERS
  // Both run on the reset that the banks get, one cycle behind the rest of the core, so a command
  // that the AXI side accepts in the last cycle before a core reset is cut and answered with SLVERR.
  logic [NUM_BANKS-1:0]       maint_valid;
  logic [2:0]                 maint_op;
  logic                       maint_sub_bank;
  logic [ROW_W-1:0]           maint_row;
  logic [63:0]                maint_data;
  logic [NUM_BANKS-1:0]       maint_resp_valid;
  logic [NUM_BANKS-1:0]       maint_resp_last;
  logic [NUM_BANKS-1:0][63:0] maint_resp_data;

  ptr_maint_sequencer u_maint (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .axi_rst_n       (axi_logic_rst_n),
    .cmd_request     (cmd_request),
    .cmd_slot        (cmd_slot),
    .cmd_code        (cmd_code),
    .cmd_positions   (cmd_positions),
    .cmd_limits      (cmd_limits),
    .cmd_check       (cmd_check),
    .cmd_ack         (cmd_ack),
    .read_positions  (read_positions),
    .read_limit_word (read_limit_word),
    .maint_valid     (maint_valid),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid),
    .maint_resp_last (maint_resp_last),
    .maint_resp_data (maint_resp_data)
  );

  ptr_counters u_counters (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .axi_rst_n     (axi_logic_rst_n),
    .scan_en       (scan_en),
    .order_taken   (order_taken),
    .decision_valid(retire_valid),
    .decision_pass (retire_pass),
    .report_sent   (report_sent),
    .report_dropped(report_dropped),
    .status_event  (status_event),
    .count_request (count_request),
    .count_index   (count_index),
    .count_ack     (count_ack),
    .count_value   (count_value),
    .alarm_event   (alarm_event)
  );

  // SCAN
  // Top chain k runs through chains 0 to 3 of u_bank{k}. The flow places the top's own scan flops between
  // u_bank{k} chain 3 and scan_out[k] and leaves the bank pins as they are wired here.
  logic [2:0] bank_scan_link [8];  // bank chain j out to chain j + 1 in

  // BANKS
  // North row 0 to 3 and south row 4 to 7, each numbered west to east.

  ptr_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[0], scan_in[0]}),
    .scan_out        ({scan_out[0], bank_scan_link[0]}),
    .leg_valid       (leg_valid[0]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[0]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[0]),
    .verdict_release (verdict_release[0]),
    .maint_valid     (maint_valid[0]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[0]),
    .maint_resp_last (maint_resp_last[0]),
    .maint_resp_data (maint_resp_data[0]),
    .result_valid    (result_valid[0+:2]),
    .result_data     (bank_result_data[0]),
    .credit_lane0    (bank_credit_lane0[0]),
    .credit_lane1    (bank_credit_lane1[0]),
    .credit_exe      (bank_credit_exe[0]),
    .status_event    (bank_status_event[0])
  );

  ptr_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[1], scan_in[1]}),
    .scan_out        ({scan_out[1], bank_scan_link[1]}),
    .leg_valid       (leg_valid[1]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[1]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[1]),
    .verdict_release (verdict_release[1]),
    .maint_valid     (maint_valid[1]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[1]),
    .maint_resp_last (maint_resp_last[1]),
    .maint_resp_data (maint_resp_data[1]),
    .result_valid    (result_valid[2+:2]),
    .result_data     (bank_result_data[1]),
    .credit_lane0    (bank_credit_lane0[1]),
    .credit_lane1    (bank_credit_lane1[1]),
    .credit_exe      (bank_credit_exe[1]),
    .status_event    (bank_status_event[1])
  );

  ptr_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[2], scan_in[2]}),
    .scan_out        ({scan_out[2], bank_scan_link[2]}),
    .leg_valid       (leg_valid[2]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[2]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[2]),
    .verdict_release (verdict_release[2]),
    .maint_valid     (maint_valid[2]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[2]),
    .maint_resp_last (maint_resp_last[2]),
    .maint_resp_data (maint_resp_data[2]),
    .result_valid    (result_valid[4+:2]),
    .result_data     (bank_result_data[2]),
    .credit_lane0    (bank_credit_lane0[2]),
    .credit_lane1    (bank_credit_lane1[2]),
    .credit_exe      (bank_credit_exe[2]),
    .status_event    (bank_status_event[2])
  );

  ptr_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[3], scan_in[3]}),
    .scan_out        ({scan_out[3], bank_scan_link[3]}),
    .leg_valid       (leg_valid[3]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[3]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[3]),
    .verdict_release (verdict_release[3]),
    .maint_valid     (maint_valid[3]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[3]),
    .maint_resp_last (maint_resp_last[3]),
    .maint_resp_data (maint_resp_data[3]),
    .result_valid    (result_valid[6+:2]),
    .result_data     (bank_result_data[3]),
    .credit_lane0    (bank_credit_lane0[3]),
    .credit_lane1    (bank_credit_lane1[3]),
    .credit_exe      (bank_credit_exe[3]),
    .status_event    (bank_status_event[3])
  );

  ptr_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[4], scan_in[4]}),
    .scan_out        ({scan_out[4], bank_scan_link[4]}),
    .leg_valid       (leg_valid[4]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[4]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[4]),
    .verdict_release (verdict_release[4]),
    .maint_valid     (maint_valid[4]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[4]),
    .maint_resp_last (maint_resp_last[4]),
    .maint_resp_data (maint_resp_data[4]),
    .result_valid    (result_valid[8+:2]),
    .result_data     (bank_result_data[4]),
    .credit_lane0    (bank_credit_lane0[4]),
    .credit_lane1    (bank_credit_lane1[4]),
    .credit_exe      (bank_credit_exe[4]),
    .status_event    (bank_status_event[4])
  );

  ptr_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[5], scan_in[5]}),
    .scan_out        ({scan_out[5], bank_scan_link[5]}),
    .leg_valid       (leg_valid[5]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[5]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[5]),
    .verdict_release (verdict_release[5]),
    .maint_valid     (maint_valid[5]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[5]),
    .maint_resp_last (maint_resp_last[5]),
    .maint_resp_data (maint_resp_data[5]),
    .result_valid    (result_valid[10+:2]),
    .result_data     (bank_result_data[5]),
    .credit_lane0    (bank_credit_lane0[5]),
    .credit_lane1    (bank_credit_lane1[5]),
    .credit_exe      (bank_credit_exe[5]),
    .status_event    (bank_status_event[5])
  );

  ptr_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[6], scan_in[6]}),
    .scan_out        ({scan_out[6], bank_scan_link[6]}),
    .leg_valid       (leg_valid[6]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[6]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[6]),
    .verdict_release (verdict_release[6]),
    .maint_valid     (maint_valid[6]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[6]),
    .maint_resp_last (maint_resp_last[6]),
    .maint_resp_data (maint_resp_data[6]),
    .result_valid    (result_valid[12+:2]),
    .result_data     (bank_result_data[6]),
    .credit_lane0    (bank_credit_lane0[6]),
    .credit_lane1    (bank_credit_lane1[6]),
    .credit_exe      (bank_credit_exe[6]),
    .status_event    (bank_status_event[6])
  );

  ptr_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         ({bank_scan_link[7], scan_in[7]}),
    .scan_out        ({scan_out[7], bank_scan_link[7]}),
    .leg_valid       (leg_valid[7]),
    .leg_data        (leg_data),
    .exe_valid       (exe_bank_valid[7]),
    .exe_data        (exe_req),
    .verdict_commit  (verdict_commit[7]),
    .verdict_release (verdict_release[7]),
    .maint_valid     (maint_valid[7]),
    .maint_op        (maint_op),
    .maint_sub_bank  (maint_sub_bank),
    .maint_row       (maint_row),
    .maint_data      (maint_data),
    .maint_resp_valid(maint_resp_valid[7]),
    .maint_resp_last (maint_resp_last[7]),
    .maint_resp_data (maint_resp_data[7]),
    .result_valid    (result_valid[14+:2]),
    .result_data     (bank_result_data[7]),
    .credit_lane0    (bank_credit_lane0[7]),
    .credit_lane1    (bank_credit_lane1[7]),
    .credit_exe      (bank_credit_exe[7]),
    .status_event    (bank_status_event[7])
  );

endmodule
