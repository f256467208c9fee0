// Oldest-first choice among the request heads of one sub-bank.
module ptr_bank_issue_select #(
  parameter int SOURCES = 5,
  parameter int STAMP_W = 12
) (
  input  logic [STAMP_W-1:0]              now,
  input  logic [SOURCES-1:0]              request,
  input  logic [SOURCES-1:0][STAMP_W-1:0] stamp,
  output logic [SOURCES-1:0]              grant
);

  logic [SOURCES-1:0]              wrapped;
  logic [SOURCES-1:0][SOURCES-1:0] ahead;    // [i][j] set when head i goes before head j

  // STAMP ORDER
  // A stamp above the current count was taken before the counter wrapped. Flipping the plain
  // comparison once for each wrapped stamp orders the heads by age without a subtractor.
  for (genvar i = 0; i < SOURCES; i++) begin : g_wrap
    assign wrapped[i] = stamp[i] > now;
  end

  for (genvar i = 0; i < SOURCES; i++) begin : g_row
    for (genvar j = 0; j < SOURCES; j++) begin : g_column
      if (i < j) begin : g_lower
        assign ahead[i][j] = (stamp[i] <= stamp[j]) ^ wrapped[i] ^ wrapped[j];
      end else if (i > j) begin : g_higher
        assign ahead[i][j] = !ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // GRANT
  for (genvar i = 0; i < SOURCES; i++) begin : g_grant
    assign grant[i] = request[i] && &(ahead[i] | ~request);
  end

endmodule
