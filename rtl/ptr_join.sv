// Join unit at the spine center: result stores, spread verdicts and in-order retire.
module ptr_join
  import ptr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // ALLOCATION FROM THE REPEATER
  input  logic [NUM_LANES-1:0]                   alloc_valid,
  input  logic [NUM_LANES-1:0][INDEX_W-1:0]      alloc_index,
  input  logic [NUM_LANES-1:0]                   alloc_spread,
  input  logic [NUM_LANES-1:0]                   alloc_rejected,
  input  logic [NUM_LANES-1:0][3:0]              alloc_reason,

  // BANK RESULTS
  input  logic [NUM_BANKS*2-1:0]                 result_valid,
  input  result_t [NUM_BANKS*2-1:0]              result,

  // VERDICTS TO THE BANKS
  output logic [NUM_BANKS-1:0][PENDING_SPREADS-1:0] verdict_commit,
  output logic [NUM_BANKS-1:0][PENDING_SPREADS-1:0] verdict_release,

  // RETIRE TO THE WEST END
  output logic [NUM_LANES-1:0]                   retire_valid,
  output logic [NUM_LANES-1:0]                   retire_pass,
  output logic [NUM_LANES-1:0]                   retire_failed_leg,
  output logic [NUM_LANES-1:0][3:0]              retire_reason
);

  logic [NUM_LANES-1:0]                     retire;
  logic [NUM_LANES-1:0][INDEX_W-1:0]        head;
  logic [NUM_LANES-1:0]                     head_complete;
  logic [NUM_LANES-1:0]                     head_spread;
  logic [NUM_LANES-1:0]                     head_rejected;
  logic [NUM_LANES-1:0][3:0]                head_reason;
  logic [NUM_LANES-1:0][1:0]                head_pass;
  logic [NUM_LANES-1:0][1:0][1:0]           head_check;
  logic [NUM_LANES-1:0][REORDER_DEPTH-1:0]  spread_map;
  logic [NUM_LANES-1:0]                     both_pass;

  // RESULT STORES
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    ptr_result_store #(
      .LANE(lane[0])
    ) u_store (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .alloc_valid   (alloc_valid[lane]),
      .alloc_index   (alloc_index[lane]),
      .alloc_spread  (alloc_spread[lane]),
      .alloc_rejected(alloc_rejected[lane]),
      .alloc_reason  (alloc_reason[lane]),
      .result_valid  (result_valid),
      .result        (result),
      .retire        (retire[lane]),
      .head          (head[lane]),
      .head_complete (head_complete[lane]),
      .head_spread   (head_spread[lane]),
      .head_rejected (head_rejected[lane]),
      .head_reason   (head_reason[lane]),
      .head_pass     (head_pass[lane]),
      .head_check    (head_check[lane]),
      .spread_map    (spread_map[lane])
    );

    assign retire[lane] = head_complete[lane];
    assign both_pass[lane] = head_pass[lane][0] && head_pass[lane][1];
  end

  // RETIRE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= '0;
    end else begin
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (head_rejected[lane]) begin
        retire_pass[lane] <= 1'b0;
        retire_failed_leg[lane] <= 1'b0;
        retire_reason[lane] <= head_reason[lane];
      end else if (!head_pass[lane][0]) begin
        retire_pass[lane] <= 1'b0;
        retire_failed_leg[lane] <= 1'b0;
        retire_reason[lane] <= check_reason(head_check[lane][0]);
      end else if (head_spread[lane] && !head_pass[lane][1]) begin
        retire_pass[lane] <= 1'b0;
        retire_failed_leg[lane] <= 1'b1;
        retire_reason[lane] <= check_reason(head_check[lane][1]);
      end else begin
        retire_pass[lane] <= 1'b1;
        retire_failed_leg[lane] <= 1'b0;
        retire_reason[lane] <= REASON_NONE;
      end
    end
  end

  // PASSED SPREAD LEGS
  logic [NUM_BANKS*2-1:0] spread_pass;

  for (genvar port = 0; port < NUM_BANKS * 2; port++) begin : g_port
    assign spread_pass[port] = result_valid[port] && result[port].pass && spread_map[result[port].lane][result[port].index];
  end

  // PENDING ENTRY MIRROR
  // Each bank's pending entries held by passed spread legs are recorded with their lane and reorder entry.
  // At retire, every record of the retiring spread gets its verdict, so no pending entry number travels
  // through the result store.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    for (genvar entry = 0; entry < PENDING_SPREADS; entry++) begin : g_entry
      logic               held;
      logic               held_lane;
      logic [INDEX_W-1:0] held_index;
      logic [1:0]         record;
      logic [NUM_LANES-1:0] match;
      logic               commit;
      logic               release_entry;

      for (genvar sub_bank = 0; sub_bank < 2; sub_bank++) begin : g_sub_bank
        localparam int PORT = 2 * bank + sub_bank;

        assign record[sub_bank] = spread_pass[PORT] && result[PORT].entry == entry;
      end

      for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_match
        assign match[lane] = held && held_lane == lane[0] && held_index == head[lane] && retire[lane] && head_spread[lane];
      end

      assign commit = (match[0] && both_pass[0]) || (match[1] && both_pass[1]);
      assign release_entry = (match[0] && !both_pass[0]) || (match[1] && !both_pass[1]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held <= 1'b0;
          verdict_commit[bank][entry] <= 1'b0;
          verdict_release[bank][entry] <= 1'b0;
        end else begin
          if (|record)
            held <= 1'b1;
          else if (commit || release_entry)
            held <= 1'b0;
          verdict_commit[bank][entry] <= commit;
          verdict_release[bank][entry] <= release_entry;
        end
      end

      always_ff @(posedge clk) begin
        if (record[0]) begin
          held_lane <= result[2 * bank].lane;
          held_index <= result[2 * bank].index;
        end else if (record[1]) begin
          held_lane <= result[2 * bank + 1].lane;
          held_index <= result[2 * bank + 1].index;
        end
      end
    end
  end

  function automatic logic [3:0] check_reason(input logic [1:0] check);
    case (check)
      CHECK_SIDE: return REASON_SIDE_LIMIT;
      CHECK_NET:  return REASON_NET_LIMIT;
      default:    return REASON_PARITY;
    endcase
  endfunction

endmodule
