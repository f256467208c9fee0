// Limit check and position update of one request against one position source.
module ptr_sub_bank_check
  import ptr_pkg::*;
(
  input  logic [127:0]     position,   // {working sell, working buy, filled short, filled long}
  input  logic             side,
  input  logic [QTY_W-1:0] qty,
  input  logic [59:0]      limits,     // {net, short, long}
  input  logic             parity_error,
  input  logic             reserve,    // leg
  input  logic             fill,
  input  logic             decrement,  // fill, cancel or release
  output logic             pass,
  output logic [1:0]       check,
  output logic [127:0]     next_position,
  output logic             saturation
);

  // Two 32-bit fields and a quantity reach 2^33 + 2^20, so the sums are 35 bits signed.
  localparam int SUM_W = FIELD_W + 3;

  typedef logic [SUM_W-1:0] sum_t;

  function automatic sum_t carry_of(input sum_t a, input sum_t b, input sum_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // FIELDS BY SIDE
  logic [FIELD_W-1:0] own_filled;
  logic [FIELD_W-1:0] own_working;
  logic [FIELD_W-1:0] other_filled;
  logic [FIELD_W-1:0] other_working;
  logic [QTY_W-1:0]   side_limit;
  logic [QTY_W-1:0]   net_limit;

  assign own_filled = side ? position[63:32] : position[31:0];
  assign other_filled = side ? position[31:0] : position[63:32];
  assign own_working = side ? position[127:96] : position[95:64];
  assign other_working = side ? position[95:64] : position[127:96];
  assign side_limit = side ? limits[39:20] : limits[19:0];
  assign net_limit = limits[59:40];

  // LIMIT CHECKS
  // Each check passes when its sum is negative. The operands are compressed in carry-save form and
  // one adder gives the sign. An inverted operand is its negation minus one, and the missing one
  // goes into the free low bit of a carry word.
  sum_t own_total_sum;
  sum_t own_total_carry;
  sum_t side_sum;
  sum_t side_carry;
  sum_t net_own_partial_sum;
  sum_t net_own_partial_carry;
  sum_t net_own_sum;
  sum_t net_own_carry;
  sum_t net_other_partial_sum;
  sum_t net_other_partial_carry;
  sum_t net_other_sum;
  sum_t net_other_carry;
  sum_t side_total;
  sum_t net_own_total;
  sum_t net_other_total;
  logic side_ok;
  logic net_ok;

  // own filled + own working + quantity
  assign own_total_sum = sum_t'(own_filled) ^ sum_t'(own_working) ^ sum_t'(qty);
  assign own_total_carry = carry_of(sum_t'(own_filled), sum_t'(own_working), sum_t'(qty));

  // own total - side limit - 1
  assign side_sum = own_total_sum ^ own_total_carry ^ ~sum_t'(side_limit);
  assign side_carry = carry_of(own_total_sum, own_total_carry, ~sum_t'(side_limit));
  assign side_total = side_sum + side_carry;

  // own total - other filled - net limit - 1
  assign net_own_partial_sum = own_total_sum ^ own_total_carry ^ ~sum_t'(other_filled);
  assign net_own_partial_carry = carry_of(own_total_sum, own_total_carry, ~sum_t'(other_filled));
  assign net_own_sum = net_own_partial_sum ^ net_own_partial_carry ^ ~sum_t'(net_limit);
  assign net_own_carry = carry_of(net_own_partial_sum, net_own_partial_carry, ~sum_t'(net_limit)) | sum_t'(1);
  assign net_own_total = net_own_sum + net_own_carry;

  // other filled + other working - own filled - net limit - 1
  assign net_other_partial_sum = sum_t'(other_filled) ^ sum_t'(other_working) ^ ~sum_t'(own_filled);
  assign net_other_partial_carry = carry_of(sum_t'(other_filled), sum_t'(other_working), ~sum_t'(own_filled)) | sum_t'(1);
  assign net_other_sum = net_other_partial_sum ^ net_other_partial_carry ^ ~sum_t'(net_limit);
  assign net_other_carry = carry_of(net_other_partial_sum, net_other_partial_carry, ~sum_t'(net_limit));
  assign net_other_total = net_other_sum + net_other_carry;

  assign side_ok = side_total[SUM_W-1];
  assign net_ok = net_own_total[SUM_W-1] && net_other_total[SUM_W-1];

  assign pass = reserve && !parity_error && side_ok && net_ok;

  always_comb begin
    if (parity_error) begin
      check = CHECK_PARITY;
    end else if (!side_ok) begin
      check = CHECK_SIDE;
    end else if (!net_ok) begin
      check = CHECK_NET;
    end else begin
      check = CHECK_NONE;
    end
  end

  // POSITION UPDATE
  // Fills, cancels and releases saturate at zero and at the top of the field.
  logic [FIELD_W-1:0] reserved_working;
  logic [FIELD_W:0]   reduced_working;
  logic [FIELD_W:0]   increased_filled;
  logic [FIELD_W-1:0] next_own_working;
  logic [FIELD_W-1:0] next_own_filled;

  assign reserved_working = own_working + FIELD_W'(qty);
  assign reduced_working = {1'b0, own_working} - (FIELD_W + 1)'(qty);
  assign increased_filled = {1'b0, own_filled} + (FIELD_W + 1)'(qty);

  always_comb begin
    next_own_working = own_working;
    if (reserve && pass) begin
      next_own_working = reserved_working;
    end else if (decrement && reduced_working[FIELD_W]) begin
      next_own_working = '0;
    end else if (decrement) begin
      next_own_working = reduced_working[FIELD_W-1:0];
    end
  end

  always_comb begin
    next_own_filled = own_filled;
    if (fill && increased_filled[FIELD_W]) begin
      next_own_filled = '1;
    end else if (fill) begin
      next_own_filled = increased_filled[FIELD_W-1:0];
    end
  end

  assign saturation = (decrement && reduced_working[FIELD_W]) || (fill && increased_filled[FIELD_W]);

  assign next_position = side ? {next_own_working, other_working, next_own_filled, other_filled}
                              : {other_working, next_own_working, other_filled, next_own_filled};

endmodule
