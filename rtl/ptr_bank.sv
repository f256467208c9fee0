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
  output logic [2*(8+$clog2(PENDING_SPREADS))-1:0] result_data, // result_t per sub-bank
  output logic [1:0]                  credit_lane0,
  output logic [1:0]                  credit_lane1,
  output logic [1:0]                  credit_exe,
  output logic [3:0]                  status_event
);

endmodule
