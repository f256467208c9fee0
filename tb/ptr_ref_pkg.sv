package ptr_ref_pkg;
  import ptr_pkg::*;

  localparam int NUM_SLOTS = 4096;
  localparam logic [31:0] FIELD_MAX = 32'hffff_ffff;

  class ptr_ref;

    // SLOT STATE
    logic [31:0] filled_long  [NUM_SLOTS];
    logic [31:0] filled_short [NUM_SLOTS];
    logic [31:0] working_buy  [NUM_SLOTS];
    logic [31:0] working_sell [NUM_SLOTS];
    logic [63:0] limit_word   [NUM_SLOTS];
    bit          known        [NUM_SLOTS];     // positions loaded since the last core reset
    bit          limits_known [NUM_SLOTS];

    // CONTROL AND COUNTERS
    bit          kill;
    logic [2:0]  alarm;
    int unsigned counter [NUM_COUNTERS];
    int          errors;

    function new();
      kill = 1'b1;
      alarm = '0;
      foreach (counter[i])
        counter[i] = 0;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        known[slot] = 1'b0;
        limits_known[slot] = 1'b0;
      end
      errors = 0;
    endfunction

    // RESETS
    function void core_reset();
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        known[slot] = 1'b0;
      foreach (counter[i])
        counter[i] = 0;
      kill = 1'b1;
    endfunction

    function void axi_reset();
      kill = 1'b1;
      alarm = '0;
    endfunction

    // MAINTENANCE
    function void load_positions(int slot, logic [31:0] fl, logic [31:0] fs, logic [31:0] wb, logic [31:0] ws);
      filled_long[slot] = fl;
      filled_short[slot] = fs;
      working_buy[slot] = wb;
      working_sell[slot] = ws;
      known[slot] = 1'b1;
    endfunction

    function void load_limits(int slot, logic [19:0] long_limit, logic [19:0] short_limit, logic [19:0] net_limit);
      logic [59:0] limits;
      limits = {net_limit, short_limit, long_limit};
      limit_word[slot] = {limit_parity(limits), limits};
      limits_known[slot] = 1'b1;
    endfunction

    function void load_limit_raw(int slot, logic [63:0] word);
      limit_word[slot] = word;
      limits_known[slot] = 1'b1;
    endfunction

    // LEG CHECK
    function logic [3:0] leg_reason(int slot, logic side, logic [19:0] qty);
      // Sums of two full 32-bit fields need 35 bits, so the check runs on 64-bit integers.
      longint fl, fs, wb, ws, q, long_limit, short_limit, net_limit;
      logic [63:0] word;

      if (!known[slot] || !limits_known[slot]) begin
        $display("BENCH ERROR leg on slot %03h whose state the bench does not know", slot);
        errors++;
      end

      word = limit_word[slot];
      if (word[60] != ^word[59:0])
        return REASON_PARITY;

      fl = longint'(filled_long[slot]);
      fs = longint'(filled_short[slot]);
      wb = longint'(working_buy[slot]);
      ws = longint'(working_sell[slot]);
      q = longint'(qty);
      long_limit = longint'(word[19:0]);
      short_limit = longint'(word[39:20]);
      net_limit = longint'(word[59:40]);

      if (side == SIDE_BUY) begin
        if (fl + wb + q > long_limit)
          return REASON_SIDE_LIMIT;
        if (fl - fs + wb + q > net_limit || fs - fl + ws > net_limit)
          return REASON_NET_LIMIT;
      end else begin
        if (fs + ws + q > short_limit)
          return REASON_SIDE_LIMIT;
        if (fs - fl + ws + q > net_limit || fl - fs + wb > net_limit)
          return REASON_NET_LIMIT;
      end
      return REASON_NONE;
    endfunction

    function void reserve(int slot, logic side, logic [19:0] qty);
      if (side == SIDE_BUY)
        working_buy[slot] = add_field(working_buy[slot], qty);
      else
        working_sell[slot] = add_field(working_sell[slot], qty);
    endfunction

    // SATURATING FIELD ARITHMETIC
    bit saturated;

    function logic [31:0] add_field(logic [31:0] value, logic [19:0] qty);
      logic [32:0] sum;
      sum = {1'b0, value} + {13'd0, qty};
      if (sum[32]) begin
        saturated = 1'b1;
        return FIELD_MAX;
      end
      return sum[31:0];
    endfunction

    function logic [31:0] sub_field(logic [31:0] value, logic [19:0] qty);
      if (value < {12'd0, qty}) begin
        saturated = 1'b1;
        return '0;
      end
      return value - {12'd0, qty};
    endfunction

    // ORDERS
    // Returns the decision word and applies the order's effect, as if it executed now.
    function logic [31:0] order(int lane, logic [127:0] desc);
      logic [3:0]  order_type;
      logic [31:0] qty_field;
      logic [11:0] slot_a, slot_b;
      logic        side_a;
      logic [3:0]  reason_a, reason_b;
      logic [3:0]  reason;
      logic        pass, failed_leg;
      logic [127:0] reserved;

      counter[lane]++;
      order_type = desc[DESC_TYPE_LSB +: 4];
      qty_field = desc[DESC_QTY_LSB +: 32];
      slot_a = desc[DESC_SLOT_A_LSB +: SLOT_W];
      slot_b = desc[DESC_SLOT_B_LSB +: SLOT_W];
      side_a = desc[DESC_SIDE_BIT];
      reserved = (order_type == TYPE_SPREAD) ? DESC_RESERVED_SPREAD : DESC_RESERVED_SINGLE;

      // decode checks
      reason = REASON_NONE;
      if (order_type != TYPE_SINGLE && order_type != TYPE_SPREAD)
        reason = REASON_BAD_TYPE;
      else if ((desc & reserved) != '0)
        reason = REASON_RESERVED;
      else if (qty_field == 0 || qty_field >= (32'd1 << QTY_W))
        reason = REASON_BAD_QTY;
      else if (order_type == TYPE_SPREAD && slot_a == slot_b)
        reason = REASON_SAME_SLOT;
      else if (kill)
        reason = REASON_KILLED;
      if (reason != REASON_NONE) begin
        counter[3]++;
        return {2'b00, reason, 1'b0, 1'b0, desc[TAG_W-1:0]};
      end

      // bank checks
      reason_a = leg_reason(slot_a, side_a, qty_field[QTY_W-1:0]);
      reason_b = REASON_NONE;
      if (order_type == TYPE_SPREAD)
        reason_b = leg_reason(slot_b, !side_a, qty_field[QTY_W-1:0]);
      if (reason_a == REASON_PARITY || reason_b == REASON_PARITY)
        alarm[1] = 1'b1;
      if (reason_a == REASON_PARITY)
        counter[7]++;
      if (reason_b == REASON_PARITY)
        counter[7]++;

      pass = (reason_a == REASON_NONE) && (reason_b == REASON_NONE);
      failed_leg = (reason_a == REASON_NONE) && (reason_b != REASON_NONE);
      reason = (reason_a != REASON_NONE) ? reason_a : reason_b;

      // a failed spread releases its passed leg, so only a full pass leaves a reservation
      if (pass) begin
        reserve(slot_a, side_a, qty_field[QTY_W-1:0]);
        if (order_type == TYPE_SPREAD)
          reserve(slot_b, !side_a, qty_field[QTY_W-1:0]);
        counter[2]++;
      end else begin
        counter[3]++;
      end
      return {2'b00, reason, failed_leg, pass, desc[TAG_W-1:0]};
    endfunction

    // EXECUTION REPORTS
    // Returns 1 when the report is well formed and goes to a bank.
    function bit report(logic [95:0] data);
      logic [11:0] slot;
      logic [19:0] qty;
      logic [1:0]  kind;
      logic        side;

      slot = data[EXE_SLOT_LSB +: SLOT_W];
      qty = data[EXE_QTY_LSB +: QTY_W];
      kind = data[EXE_KIND_LSB +: 2];
      side = data[EXE_SIDE_BIT];

      if ((kind != EXE_FILL && kind != EXE_CANCEL) || (data & EXE_RESERVED) != '0 || qty == 0) begin
        counter[5]++;
        alarm[2] = 1'b1;
        return 1'b0;
      end
      counter[4]++;

      // a report on a slot that is not loaded leaves it unknown
      saturated = 1'b0;
      if (side == SIDE_BUY) begin
        working_buy[slot] = sub_field(working_buy[slot], qty);
        if (kind == EXE_FILL)
          filled_long[slot] = add_field(filled_long[slot], qty);
      end else begin
        working_sell[slot] = sub_field(working_sell[slot], qty);
        if (kind == EXE_FILL)
          filled_short[slot] = add_field(filled_short[slot], qty);
      end
      if (saturated) begin
        counter[6]++;
        alarm[0] = 1'b1;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
