// Shared sizes, field layouts and codes of the position-limit engine.
package ptr_pkg;

  // SIZES
  localparam int NUM_BANKS       = 8;
  localparam int NUM_SUB_BANKS   = 2;
  localparam int NUM_LANES       = 2;
  localparam int ROW_W           = 8;        // 256 rows per sub-bank
  localparam int SLOT_W          = 12;
  localparam int QTY_W           = 20;       // quantities and limits inside the engine
  localparam int FIELD_W         = 32;       // position fields
  localparam int TAG_W           = 24;
  localparam int REORDER_DEPTH   = 32;       // per lane
  localparam int INDEX_W         = 5;
  localparam int QUEUE_DEPTH     = 8;        // lane and execution-report queues
  localparam int CREDIT_W        = 4;
  localparam int PENDING_SPREADS = 12;       // 8 to 32 accepted
  localparam int LEG_SLOTS       = 4;        // lane 0 leg A, lane 0 leg B, lane 1 leg A, lane 1 leg B

  // SLOT NUMBER
  // bits [2:0] bank, [3] sub-bank, [11:4] row
  function automatic logic [2:0] slot_bank(input logic [SLOT_W-1:0] slot);
    return slot[2:0];
  endfunction

  function automatic logic slot_sub_bank(input logic [SLOT_W-1:0] slot);
    return slot[3];
  endfunction

  function automatic logic [ROW_W-1:0] slot_row(input logic [SLOT_W-1:0] slot);
    return slot[11:4];
  endfunction

  // ORDER DESCRIPTOR (ord*_desc, 128 bits)
  localparam int DESC_TAG_LSB    = 0;        // [23:0] tag
  localparam int DESC_QTY_LSB    = 32;       // [63:32] quantity, 32 bits
  localparam int DESC_SLOT_A_LSB = 64;       // [75:64] slot A
  localparam int DESC_SLOT_B_LSB = 80;       // [91:80] slot B, spreads only
  localparam int DESC_TYPE_LSB   = 96;       // [99:96] order type
  localparam int DESC_SIDE_BIT   = 100;      // side of leg A
  localparam logic [127:0] DESC_RESERVED_SINGLE = 128'hffffffe0fffff00000000000ff000000;
  localparam logic [127:0] DESC_RESERVED_SPREAD = 128'hffffffe0f000f00000000000ff000000;

  localparam logic [3:0] TYPE_SINGLE = 4'h1;
  localparam logic [3:0] TYPE_SPREAD = 4'h2;

  localparam logic SIDE_BUY  = 1'b0;
  localparam logic SIDE_SELL = 1'b1;

  // DECISION (dec*_data, 32 bits)
  // [23:0] tag, [24] pass, [25] failed leg (0 leg A, 1 leg B), [29:26] reason, [31:30] zero
  localparam logic [3:0] REASON_NONE       = 4'd0;
  localparam logic [3:0] REASON_BAD_TYPE   = 4'd1;
  localparam logic [3:0] REASON_RESERVED   = 4'd2;
  localparam logic [3:0] REASON_BAD_QTY    = 4'd3;
  localparam logic [3:0] REASON_SAME_SLOT  = 4'd4;
  localparam logic [3:0] REASON_KILLED     = 4'd5;
  localparam logic [3:0] REASON_SIDE_LIMIT = 4'd6;
  localparam logic [3:0] REASON_NET_LIMIT  = 4'd7;
  localparam logic [3:0] REASON_PARITY     = 4'd8;

  // EXECUTION REPORT (exe_data, 96 bits)
  // [11:0] slot, [35:16] quantity, [49:48] kind, [52] side; every other bit zero
  localparam int EXE_SLOT_LSB = 0;
  localparam int EXE_QTY_LSB  = 16;
  localparam int EXE_KIND_LSB = 48;
  localparam int EXE_SIDE_BIT = 52;
  localparam logic [95:0] EXE_RESERVED = 96'hffffffffffecfff00000f000;
  localparam logic [1:0] EXE_FILL   = 2'd1;
  localparam logic [1:0] EXE_CANCEL = 2'd2;

  // BANK PORTS
  // One leg slot of the leg_ bus; lane and leg follow from the slot's position.
  typedef struct packed {
    logic             sub_bank;
    logic [ROW_W-1:0] row;
    logic             side;
    logic [QTY_W-1:0] qty;
    logic             spread;
    logic [INDEX_W-1:0] index;               // reorder entry of the lane
  } leg_t;                                   // 36 bits

  localparam int ENTRY_W = $clog2(PENDING_SPREADS);

  // One sub-bank result on the result_ bus
  typedef struct packed {
    logic               lane;
    logic [INDEX_W-1:0] index;
    logic               leg;                 // 0 leg A, 1 leg B
    logic               pass;
    logic [1:0]         check;               // failed check
    logic [ENTRY_W-1:0] entry;               // pending entry of a spread leg
  } result_t;                                // 14 bits at 16 entries

  typedef struct packed {
    logic             sub_bank;
    logic [ROW_W-1:0] row;
    logic             side;
    logic             cancel;                // 0 fill, 1 cancel
    logic [QTY_W-1:0] qty;
  } exe_req_t;                               // 31 bits

  // failed check of a leg, in the bank result
  localparam logic [1:0] CHECK_NONE   = 2'd0;
  localparam logic [1:0] CHECK_SIDE   = 2'd1;
  localparam logic [1:0] CHECK_NET    = 2'd2;
  localparam logic [1:0] CHECK_PARITY = 2'd3;

  // maintenance commands on maint_op
  localparam logic [2:0] MAINT_LIMIT_LOAD = 3'd1;   // data [19:0] long, [39:20] short, [59:40] net; parity made by the bank
  localparam logic [2:0] MAINT_LIMIT_RAW  = 3'd2;   // data written as given, parity bits included
  localparam logic [2:0] MAINT_POS_LOW    = 3'd3;   // data {filled short, filled long}, held in the bank
  localparam logic [2:0] MAINT_POS_HIGH   = 3'd4;   // data {working sell, working buy}; writes all 128 bits
  localparam logic [2:0] MAINT_READ       = 3'd5;   // returns positions low, positions high, limit word

  // limit word in the limit RAM: [19:0] long, [39:20] short, [59:40] net, [63:60] parity
  function automatic logic [3:0] limit_parity(input logic [59:0] limits);
    return {3'b000, ^limits};
  endfunction

  // STATUS EVENTS (bank status_ port)
  // [0] saturation in sub-bank 0, [1] saturation in sub-bank 1, [2] parity error in sub-bank 0, [3] in sub-bank 1

  // AXI REGISTER MAP (byte addresses)
  localparam logic [15:0] ADDR_CONTROL     = 16'h0000;  // [0] kill
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;  // [0] core in reset, [1] alarm, [2] command busy
  localparam logic [15:0] ADDR_ALARM       = 16'h0008;  // [0] saturation, [1] parity, [2] bad report; write 1 to clear
  localparam logic [15:0] ADDR_SLOT_CMD    = 16'h0010;  // [11:0] slot, [18:16] command
  localparam logic [15:0] ADDR_POS_FL      = 16'h0020;  // filled long
  localparam logic [15:0] ADDR_POS_FS      = 16'h0024;  // filled short
  localparam logic [15:0] ADDR_POS_WB      = 16'h0028;  // working buy
  localparam logic [15:0] ADDR_POS_WS      = 16'h002c;  // working sell
  localparam logic [15:0] ADDR_LIMIT_LONG  = 16'h0030;
  localparam logic [15:0] ADDR_LIMIT_SHORT = 16'h0034;
  localparam logic [15:0] ADDR_LIMIT_NET   = 16'h0038;
  localparam logic [15:0] ADDR_LIMIT_CHECK = 16'h003c;  // [3:0] parity bits of a raw load or a read
  localparam logic [15:0] ADDR_COUNTER     = 16'h0040;  // eight counters, 0x40 to 0x5c

  localparam logic [2:0] CMD_LOAD_LIMITS    = 3'd1;
  localparam logic [2:0] CMD_LOAD_LIMIT_RAW = 3'd2;
  localparam logic [2:0] CMD_LOAD_POSITIONS = 3'd3;
  localparam logic [2:0] CMD_READ_SLOT      = 3'd4;

  localparam int NUM_COUNTERS = 8;
  // 0 orders lane 0, 1 orders lane 1, 2 passed, 3 rejected, 4 reports taken, 5 reports dropped,
  // 6 saturation events, 7 parity errors

endpackage
