module ptr_tb;
  import ptr_pkg::*;
  import ptr_ref_pkg::*;

  localparam longint WATCHDOG_CYCLES = 250000;
  localparam int WAIT_LIMIT = 4000;             // cycles any single wait may take

  // CLOCKS
  // Both clocks change in one time step, so that flops of the two domains sample the same values.
  real    period_ns;
  logic   clk = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1494;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [7:0]   scan_out;

  logic         ord_valid [2];
  logic         ord_ready [2];
  logic [127:0] ord_desc [2];
  logic         dec_valid [2];
  logic [31:0]  dec_data [2];

  logic         exe_valid = 1'b0;
  logic         exe_ready;
  logic [95:0]  exe_data = '0;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         sts_kill;
  logic         sts_alarm;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      ord_valid[lane] = 1'b0;
      ord_desc[lane] = '0;
    end
  end

  ptr_top dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .ord0_valid   (ord_valid[0]),
    .ord0_ready   (ord_ready[0]),
    .ord0_desc    (ord_desc[0]),
    .ord1_valid   (ord_valid[1]),
    .ord1_ready   (ord_ready[1]),
    .ord1_desc    (ord_desc[1]),
    .dec0_valid   (dec_valid[0]),
    .dec0_data    (dec_data[0]),
    .dec1_valid   (dec_valid[1]),
    .dec1_data    (dec_data[1]),
    .exe_valid    (exe_valid),
    .exe_ready    (exe_ready),
    .exe_data     (exe_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .sts_kill     (sts_kill),
    .sts_alarm    (sts_alarm)
  );

  // RESET MONITOR
  logic judging = 1'b0;
  logic core_logic_reset;
  logic axi_logic_reset;
  int   monitor_errors;

  ptr_reset_monitor u_reset_monitor (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .enable          (judging),
    .ord0_valid      (ord_valid[0]),
    .ord0_ready      (ord_ready[0]),
    .ord1_valid      (ord_valid[1]),
    .ord1_ready      (ord_ready[1]),
    .exe_valid       (exe_valid),
    .exe_ready       (exe_ready),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .core_logic_reset(core_logic_reset),
    .axi_logic_reset (axi_logic_reset),
    .errors          (monitor_errors)
  );

  // SCOREBOARD STATE
  ptr_ref model = new();
  int     errors = 0;
  string  test_name;

  typedef struct {
    logic [127:0] desc;
    longint       not_before;
  } order_item_t;

  typedef struct {
    logic [95:0]  data;
    longint       not_before;
  } report_item_t;

  typedef struct {
    logic [31:0]  word;
    bit           or_killed;                   // KILLED is also allowed
    logic [127:0] desc;
    longint       accepted;
  } expected_t;

  order_item_t  order_queue [2][$];
  report_item_t report_queue [$];
  expected_t    expected [2][$];

  longint accepted_at [logic [23:0]];          // handshake cycle by tag
  logic [31:0] decision_of [logic [23:0]];
  longint decided_at [logic [23:0]];           // cycle the decision was registered at the port
  longint report_accepted [$];
  int     sequence_number [2] = '{0, 0};

  longint last_order_accept = 0;
  longint last_report_accept = 0;
  longint counter0_at [longint];               // lane 0 order count after each edge
  logic [31:0] last_decision [2];
  bit     traffic_on = 1'b0;
  bit     kill_free = 1'b0;                    // orders now may be KILLED or decided as usual
  bit     reports_paused = 1'b0;
  bit     workload_fills = 1'b0;
  bit     core_reset_seen = 1'b0;
  int     latency_max = 0;
  int     latency_min = 1000;
  int     decisions_checked = 0;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d %s: %s", cycle, test_name, message);
    errors++;
  endfunction

  // ORDER AND REPORT CODING
  function automatic logic [23:0] next_tag(input int lane);
    sequence_number[lane]++;
    return {lane[0], 23'(sequence_number[lane])};
  endfunction

  function automatic logic [127:0] single_order(input int lane, input int slot, input logic side, input logic [31:0] qty);
    logic [127:0] desc;
    desc = '0;
    desc[DESC_TAG_LSB +: TAG_W] = next_tag(lane);
    desc[DESC_QTY_LSB +: 32] = qty;
    desc[DESC_SLOT_A_LSB +: SLOT_W] = 12'(slot);
    desc[DESC_TYPE_LSB +: 4] = TYPE_SINGLE;
    desc[DESC_SIDE_BIT] = side;
    return desc;
  endfunction

  function automatic logic [127:0] spread_order(input int lane, input int slot_a, input int slot_b, input logic side_a,
                                                input logic [31:0] qty);
    logic [127:0] desc;
    desc = single_order(lane, slot_a, side_a, qty);
    desc[DESC_TYPE_LSB +: 4] = TYPE_SPREAD;
    desc[DESC_SLOT_B_LSB +: SLOT_W] = 12'(slot_b);
    return desc;
  endfunction

  function automatic logic [95:0] report(input int slot, input logic [1:0] kind, input logic side, input logic [19:0] qty);
    logic [95:0] data;
    data = '0;
    data[EXE_SLOT_LSB +: SLOT_W] = 12'(slot);
    data[EXE_QTY_LSB +: QTY_W] = qty;
    data[EXE_KIND_LSB +: 2] = kind;
    data[EXE_SIDE_BIT] = side;
    return data;
  endfunction

  function automatic int slot_of(input int row, input int sub_bank, input int bank);
    return (row << 4) | (sub_bank << 3) | bank;
  endfunction

  function automatic logic [31:0] killed_word(input logic [127:0] desc);
    return {2'b00, REASON_KILLED, 1'b0, 1'b0, desc[TAG_W-1:0]};
  endfunction

  function automatic string decision_text(input logic [31:0] word);
    return $sformatf("tag %06h pass %0d failed leg %0d reason %0d", word[23:0], word[24], word[25], word[29:26]);
  endfunction

  function automatic void send_order(input int lane, input logic [127:0] desc, input longint not_before = 0);
    order_item_t item;
    item.desc = desc;
    item.not_before = not_before;
    order_queue[lane].push_back(item);
  endfunction

  function automatic void send_report(input logic [95:0] data, input longint not_before = 0);
    report_item_t item;
    item.data = data;
    item.not_before = not_before;
    report_queue.push_back(item);
  endfunction

  // STRESS BOOKKEEPING
  // Every slot of the stress run belongs to one lane. A slot is held, and takes no new order, while the release of
  // a spread leg on it is outstanding or a report on it may still be order free against a new leg.
  bit stress_on = 1'b0;
  int stress_outstanding [int];                // orders sent and not yet decided, by slot
  logic [23:0] stress_release_holder [int];    // tag of the spread whose release holds the slot
  bit stress_report_held [int];

  function automatic int leg_slot(input logic [127:0] desc, input int leg);
    return int'(leg == 0 ? desc[DESC_SLOT_A_LSB +: SLOT_W] : desc[DESC_SLOT_B_LSB +: SLOT_W]);
  endfunction

  function automatic int leg_count(input logic [127:0] desc);
    return (desc[DESC_TYPE_LSB +: 4] == TYPE_SPREAD) ? 2 : 1;
  endfunction

  function automatic bit stress_free(input int slot);
    return !stress_release_holder.exists(slot) && !(stress_report_held.exists(slot) && stress_report_held[slot]);
  endfunction

  function automatic void stress_count(input logic [127:0] desc, input int step);
    for (int leg = 0; leg < leg_count(desc); leg++) begin
      int slot;
      slot = leg_slot(desc, leg);
      if (!stress_outstanding.exists(slot))
        stress_outstanding[slot] = 0;
      stress_outstanding[slot] += step;
    end
  endfunction

  // A spread that will release a leg holds that slot until its decision leaves. Orders of the lane still waiting
  // to be sent on the slot are dropped, because they could reach the bank before the release.
  function automatic void stress_accepted(input int lane, input logic [127:0] desc, input logic [31:0] word);
    int released;
    if (desc[DESC_TYPE_LSB +: 4] != TYPE_SPREAD || word[24] || word[29:26] == REASON_NONE)
      return;
    if (word[29:26] >= REASON_BAD_TYPE && word[29:26] <= REASON_KILLED)
      return;
    if (word[25] == 1'b1)
      released = leg_slot(desc, 0);
    else if (model.leg_reason(leg_slot(desc, 1), !desc[DESC_SIDE_BIT], desc[DESC_QTY_LSB +: QTY_W]) == REASON_NONE)
      released = leg_slot(desc, 1);
    else
      return;
    stress_release_holder[released] = desc[TAG_W-1:0];
    for (int i = order_queue[lane].size() - 1; i >= 1; i--) begin
      logic [127:0] queued;
      queued = order_queue[lane][i].desc;
      if (leg_slot(queued, 0) == released || (leg_count(queued) == 2 && leg_slot(queued, 1) == released)) begin
        stress_count(queued, -1);
        order_queue[lane].delete(i);
      end
    end
  endfunction

  // Reports go only to a slot with no order outstanding, after the decision of its last order has left.
  longint stress_last_report = 0;
  bit     stress_reports = 1'b0;

  function automatic void stress_decided(input logic [127:0] desc, input logic [31:0] word);
    int slot;
    logic side;
    logic [31:0] working;

    stress_count(desc, -1);
    for (int leg = 0; leg < leg_count(desc); leg++)
      if (stress_release_holder.exists(leg_slot(desc, leg)) &&
          stress_release_holder[leg_slot(desc, leg)] == word[TAG_W-1:0])
        stress_release_holder.delete(leg_slot(desc, leg));

    slot = leg_slot(desc, 0);
    side = desc[DESC_SIDE_BIT];
    if (!stress_reports || !word[24] || stress_outstanding[slot] != 0 || !stress_free(slot) ||
        report_queue.size() != 0 || cycle < stress_last_report + 6 || $urandom_range(2) != 0)
      return;
    working = (side == SIDE_BUY) ? model.working_buy[slot] : model.working_sell[slot];
    if (working == 0)
      return;
    stress_report_held[slot] = 1'b1;
    stress_last_report = cycle;
    send_report(report(slot, ($urandom_range(2) == 0) ? EXE_CANCEL : EXE_FILL, side,
                       20'($urandom_range(1, (working > 5000) ? 5000 : int'(working)))));
  endfunction

  // CORE PORTS
  // Inputs change at the falling edge and handshakes are read a quarter period later, well before the rising edge
  // that completes them.
  function automatic void accept_order(input int lane, input logic [127:0] desc, input longint at);
    expected_t entry;
    bit saved_kill;

    entry.desc = desc;
    entry.accepted = at;
    entry.or_killed = kill_free;
    saved_kill = model.kill;
    if (kill_free)
      model.kill = 1'b0;
    entry.word = model.order(lane, desc);
    model.kill = saved_kill;

    expected[lane].push_back(entry);
    accepted_at[desc[TAG_W-1:0]] = at;
    if (stress_on)
      stress_accepted(lane, desc, entry.word);
  endfunction

  function automatic void check_decision(input int lane, input logic [31:0] word, input longint at);
    expected_t entry;
    int latency;

    if (expected[lane].size() == 0) begin
      fail($sformatf("dec%0d decision with no order outstanding: %s", lane, decision_text(word)));
      return;
    end
    entry = expected[lane].pop_front();
    decisions_checked++;
    decision_of[word[23:0]] = word;
    decided_at[word[23:0]] = at;

    last_decision[lane] = word;
    if (word != entry.word && entry.or_killed && word == killed_word(entry.desc)) begin
      // the reservation made for it stands wrong, so its slots are loaded again before they are read
      if (entry.word[24]) begin
        model.counter[2]--;
        model.counter[3]++;
      end
    end else if (word != entry.word) begin
      fail($sformatf("dec%0d got %s, expected %s", lane, decision_text(word), decision_text(entry.word)));
    end

    latency = int'(at - entry.accepted);
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;

    if (stress_on)
      stress_decided(entry.desc, word);

    // fills for passed legs, which execute after the leg because its decision has left
    if (workload_fills && word[24] && word == entry.word && $urandom_range(2) == 0) begin
      logic [19:0] qty;
      qty = entry.desc[DESC_QTY_LSB +: QTY_W];
      qty = 20'($urandom_range(1, int'(qty)));
      send_report(report(int'(entry.desc[DESC_SLOT_A_LSB +: SLOT_W]), ($urandom_range(3) == 0) ? EXE_CANCEL : EXE_FILL,
                         entry.desc[DESC_SIDE_BIT], qty));
    end
  endfunction

  initial begin : core_ports
    bit reset_at_last_edge;
    reset_at_last_edge = 1'b1;

    forever begin
      @(negedge clk);

      for (int lane = 0; lane < 2; lane++) begin
        if (order_queue[lane].size() != 0 && order_queue[lane][0].not_before <= cycle) begin
          ord_valid[lane] = 1'b1;
          ord_desc[lane] = order_queue[lane][0].desc;
        end else begin
          ord_valid[lane] = 1'b0;
          ord_desc[lane] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      if (!reports_paused && report_queue.size() != 0 && report_queue[0].not_before <= cycle) begin
        exe_valid = 1'b1;
        exe_data = report_queue[0].data;
      end else begin
        exe_valid = 1'b0;
        exe_data = {$urandom, $urandom, $urandom};
      end

      #(period_ns / 4.0);

      if (judging) begin
        // decisions registered at the last edge
        for (int lane = 0; lane < 2; lane++) begin
          if (dec_valid[lane] === 1'b1) begin
            if (reset_at_last_edge)
              fail($sformatf("dec%0d valid out of a core reset", lane));
            else
              check_decision(lane, dec_data[lane], cycle + 1);
          end else if (dec_valid[lane] !== 1'b0 && !reset_at_last_edge) begin
            fail($sformatf("dec%0d_valid unknown", lane));
          end
        end

        // handshakes at the next edge, the report first because it reaches its bank a cycle ahead of an order
        // taken at the same edge
        if (exe_valid && exe_ready === 1'b1) begin
          void'(model.report(exe_data));
          report_accepted.push_back(cycle + 1);
          last_report_accept = cycle + 1;
          if (report_queue.size() != 0)
            void'(report_queue.pop_front());
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (ord_valid[lane] && ord_ready[lane] === 1'b1) begin
            accept_order(lane, ord_desc[lane], cycle + 1);
            last_order_accept = cycle + 1;
            if (order_queue[lane].size() != 0)
              void'(order_queue[lane].pop_front());
          end
        end
        counter0_at[cycle + 1] = model.counter[0];

        // orders in flight are lost when the core logic takes its reset
        if (core_logic_reset) begin
          for (int lane = 0; lane < 2; lane++)
            expected[lane].delete();
          model.core_reset();
          core_reset_seen = 1'b1;
        end
      end
      reset_at_last_edge = core_logic_reset;
    end
  end

  // AXI MASTER
  // Inputs change at the clk falling edge just after an axi_clk rising edge and are read at the falling edge
  // before the next axi_clk rising edge, so the core clock edge in between never sees them move.
  logic [31:0] data_register [8];              // POS_FL to LIMIT_CHECK as the slave holds them
  bit          data_known [8];
  bit          write_waiting = 1'b0;
  bit          read_waiting = 1'b0;
  bit          write_answered;
  bit          read_answered;
  longint      write_accepted_at;
  longint      read_accepted_at;
  longint      write_response_at;
  longint      read_response_at;

  task automatic axi_drive_point();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  initial begin : axi_monitor
    forever begin
      axi_drive_point();
      if (!judging || axi_logic_reset || !axi_rst_n) begin
        if (judging && axi_logic_reset) begin
          model.axi_reset();
          foreach (data_register[i]) begin
            data_register[i] = '0;
            data_known[i] = 1'b1;
          end
        end
        continue;
      end
      if (s_axi_bvalid === 1'b1 && !write_waiting)
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !read_waiting)
        fail("read response with no read outstanding");
    end
  end

  // Returns 1 when the slave answered, 0 when the transfer was dropped by an AXI reset or timed out.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hf);
    bit address_done, data_done;
    int waited;

    response = 2'bxx;
    write_answered = 1'b0;
    axi_drive_point();
    if (!axi_rst_n)
      return;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    while (!(address_done && data_done)) begin
      axi_sample_point();
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done) begin
        write_waiting = 1'b1;
        write_accepted_at = cycle + 1;
      end
      axi_drive_point();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("write to %04h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    waited = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        write_waiting = 1'b0;
        return;
      end
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        write_answered = 1'b1;
        write_waiting = 1'b0;
        write_response_at = cycle + 1;
        return;
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no write response from %04h", addr));
        write_waiting = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] response);
    int waited;

    response = 2'bxx;
    data = 'x;
    read_answered = 1'b0;
    axi_drive_point();
    if (!axi_rst_n)
      return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    waited = 0;

    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_arready === 1'b1) begin
        read_waiting = 1'b1;
        read_accepted_at = cycle + 1;
        axi_drive_point();
        s_axi_arvalid = 1'b0;
        break;
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("read of %04h not accepted", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    waited = 0;
    forever begin
      axi_sample_point();
      if (!axi_rst_n) begin
        read_waiting = 1'b0;
        return;
      end
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        read_answered = 1'b1;
        read_waiting = 1'b0;
        read_response_at = cycle + 1;
        return;
      end
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no read data from %04h", addr));
        read_waiting = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] response;
    axi_write(addr, data, response);
    if (response !== 2'b00 || !write_answered) begin
      fail($sformatf("write %08h to %04h answered %b", data, addr, response));
    end else if (addr >= ADDR_POS_FL && addr <= ADDR_LIMIT_CHECK) begin
      data_register[(addr - ADDR_POS_FL) >> 2] = data;
      data_known[(addr - ADDR_POS_FL) >> 2] = 1'b1;
    end
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] response;
    axi_read(addr, data, response);
    if (response !== 2'b00 || !read_answered)
      fail($sformatf("read of %04h answered %b", addr, response));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  // Data registers are written only when they change.
  task automatic set_register(input logic [15:0] addr, input logic [31:0] data);
    if (!data_known[(addr - ADDR_POS_FL) >> 2] || data_register[(addr - ADDR_POS_FL) >> 2] !== data)
      write_ok(addr, data);
  endtask

  task automatic slot_command(input int slot, input logic [2:0] command, output logic [1:0] response);
    axi_write(ADDR_SLOT_CMD, {13'd0, command, 4'd0, 12'(slot)}, response);
    if (command == CMD_READ_SLOT)
      foreach (data_known[i])
        data_known[i] = 1'b0;
  endtask

  task automatic slot_command_ok(input int slot, input logic [2:0] command);
    logic [1:0] response;
    slot_command(slot, command, response);
    if (response !== 2'b00 || !write_answered)
      fail($sformatf("slot command %0d on slot %03h answered %b", command, slot, response));
  endtask

  // SLOT MAINTENANCE
  task automatic load_positions(input int slot, input logic [31:0] fl, input logic [31:0] fs, input logic [31:0] wb,
                                input logic [31:0] ws);
    set_register(ADDR_POS_FL, fl);
    set_register(ADDR_POS_FS, fs);
    set_register(ADDR_POS_WB, wb);
    set_register(ADDR_POS_WS, ws);
    slot_command_ok(slot, CMD_LOAD_POSITIONS);
    model.load_positions(slot, fl, fs, wb, ws);
  endtask

  task automatic load_limits(input int slot, input logic [19:0] long_limit, input logic [19:0] short_limit,
                             input logic [19:0] net_limit);
    set_register(ADDR_LIMIT_LONG, {12'd0, long_limit});
    set_register(ADDR_LIMIT_SHORT, {12'd0, short_limit});
    set_register(ADDR_LIMIT_NET, {12'd0, net_limit});
    slot_command_ok(slot, CMD_LOAD_LIMITS);
    model.load_limits(slot, long_limit, short_limit, net_limit);
  endtask

  task automatic load_limit_raw(input int slot, input logic [63:0] word);
    set_register(ADDR_LIMIT_LONG, {12'd0, word[19:0]});
    set_register(ADDR_LIMIT_SHORT, {12'd0, word[39:20]});
    set_register(ADDR_LIMIT_NET, {12'd0, word[59:40]});
    set_register(ADDR_LIMIT_CHECK, {28'd0, word[63:60]});
    slot_command_ok(slot, CMD_LOAD_LIMIT_RAW);
    model.load_limit_raw(slot, word);
  endtask

  task automatic setup_slot(input int slot, input logic [19:0] long_limit, input logic [19:0] short_limit,
                            input logic [19:0] net_limit, input logic [31:0] fl = 0, input logic [31:0] fs = 0,
                            input logic [31:0] wb = 0, input logic [31:0] ws = 0);
    load_limits(slot, long_limit, short_limit, net_limit);
    load_positions(slot, fl, fs, wb, ws);
  endtask

  // value: filled long, filled short, working buy, working sell, long, short, net, check bits
  task automatic read_slot(input int slot, output logic [31:0] value [8]);
    slot_command_ok(slot, CMD_READ_SLOT);
    for (int i = 0; i < 8; i++) begin
      read_ok(16'(ADDR_POS_FL + 4 * i), value[i]);
      data_register[i] = value[i];
      data_known[i] = 1'b1;
    end
  endtask

  task automatic check_slot(input int slot);
    logic [31:0] value [8];
    read_slot(slot, value);
    compare_slot(slot, value);
  endtask

  function automatic void compare_slot(input int slot, input logic [31:0] value [8]);
    logic [31:0] want [8];

    want[0] = model.filled_long[slot];
    want[1] = model.filled_short[slot];
    want[2] = model.working_buy[slot];
    want[3] = model.working_sell[slot];
    want[4] = {12'd0, model.limit_word[slot][19:0]};
    want[5] = {12'd0, model.limit_word[slot][39:20]};
    want[6] = {12'd0, model.limit_word[slot][59:40]};
    want[7] = {28'd0, model.limit_word[slot][63:60]};
    for (int i = 0; i < 8; i++) begin
      if (i < 4 && !model.known[slot])
        continue;
      if (i >= 4 && !model.limits_known[slot])
        continue;
      if (value[i] !== want[i])
        fail($sformatf("slot %03h field %0d reads %08h, expected %08h", slot, i, value[i], want[i]));
    end
  endfunction

  task automatic set_kill(input bit kill);
    write_ok(ADDR_CONTROL, {31'd0, kill});
    model.kill = kill;
  endtask

  task automatic check_counters();
    for (int i = 0; i < NUM_COUNTERS; i++)
      expect_register(16'(ADDR_COUNTER + 4 * i), model.counter[i]);
  endtask

  task automatic check_status();
    expect_register(ADDR_ALARM, {29'd0, model.alarm}, 32'h7);
    expect_register(ADDR_CONTROL, {31'd0, model.kill}, 32'h1);
    expect_register(ADDR_STATUS, {30'd0, |model.alarm, 1'b0}, 32'h3);
    if (sts_alarm !== |model.alarm)
      fail($sformatf("sts_alarm %b, expected %b", sts_alarm, |model.alarm));
    if (sts_kill !== model.kill)
      fail($sformatf("sts_kill %b, expected %b", sts_kill, model.kill));
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every order has its decision and the last report has had time to execute.
  task automatic wait_quiet(input int settle = 24);
    int waited;
    waited = 0;
    while (order_queue[0].size() != 0 || order_queue[1].size() != 0 || report_queue.size() != 0 ||
           expected[0].size() != 0 || expected[1].size() != 0) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT * 4) begin
        fail($sformatf("traffic did not drain: %0d and %0d orders, %0d reports, %0d and %0d decisions outstanding",
                       order_queue[0].size(), order_queue[1].size(), report_queue.size(), expected[0].size(),
                       expected[1].size()));
        order_queue[0].delete();
        order_queue[1].delete();
        report_queue.delete();
        expected[0].delete();
        expected[1].delete();
        break;
      end
    end
    wait_cycles(settle);
  endtask

  task automatic expect_decision(input logic [127:0] desc, input logic pass, input logic failed_leg,
                                 input logic [3:0] reason);
    logic [23:0] tag;
    logic [31:0] want;
    tag = desc[TAG_W-1:0];
    want = {2'b00, reason, failed_leg, pass, tag};
    if (!decision_of.exists(tag))
      fail($sformatf("no decision for tag %06h", tag));
    else if (decision_of[tag] !== want)
      fail($sformatf("tag %06h decided %s, the case needs %s", tag, decision_text(decision_of[tag]), decision_text(want)));
  endtask

  task automatic expect_same_cycle(input logic [127:0] first, input logic [127:0] second, input int distance = 0);
    longint at_first, at_second;
    at_first = accepted_at.exists(first[23:0]) ? accepted_at[first[23:0]] : -1;
    at_second = accepted_at.exists(second[23:0]) ? accepted_at[second[23:0]] : -1;
    if (at_second - at_first != distance)
      fail($sformatf("orders %06h and %06h were accepted at cycles %0d and %0d, the case needs %0d apart",
                     first[23:0], second[23:0], at_first, at_second, distance));
  endtask

  // RESETS
  task automatic start_run();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(6);
    judging = 1'b1;
    model = new();
    foreach (data_register[i]) begin
      data_register[i] = '0;
      data_known[i] = 1'b1;
    end
    wait_cycles(4);
  endtask

  // Raw resets change at a falling edge, away from the edges that sample them.
  task automatic pulse_reset(input bit core, input bit axi, input int length);
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // Minimum lengths: 9 clk cycles for rst_n and 4 axi_clk cycles for axi_rst_n.
  localparam int CORE_RESET_MIN = 9;
  localparam int AXI_RESET_MIN = 8;

  // TRAFFIC SLOTS
  // One slot in every sub-bank with limits that every leg in these runs stays within.
  localparam logic [19:0] LIMIT_MAX = 20'hfffff;

  function automatic int traffic_slot(input int index);
    return slot_of(8'h50, (index >> 3) & 1, index & 7);
  endfunction

  task automatic load_traffic_slots(input bit with_limits);
    for (int index = 0; index < 16; index++) begin
      if (with_limits)
        load_limits(traffic_slot(index), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
      load_positions(traffic_slot(index), 0, 0, 200000, 200000);
    end
  endtask

  // Orders and reports on the traffic slots, a few per cycle, while traffic_on is set.
  task automatic background_traffic();
    while (traffic_on) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (order_queue[lane].size() < 2 && $urandom_range(3) != 0) begin
          int index_a, index_b;
          index_a = $urandom_range(15);
          index_b = (index_a + 1 + $urandom_range(14)) % 16;
          if ($urandom_range(3) == 0)
            send_order(lane, spread_order(lane, traffic_slot(index_a), traffic_slot(index_b), 1'($urandom),
                                          32'($urandom_range(1, 20))));
          else
            send_order(lane, single_order(lane, traffic_slot(index_a), 1'($urandom), 32'($urandom_range(1, 20))));
        end
      end
      if (report_queue.size() < 2 && $urandom_range(2) == 0)
        send_report(report(traffic_slot($urandom_range(15)), ($urandom_range(1) == 0) ? EXE_FILL : EXE_CANCEL,
                           1'($urandom), 20'($urandom_range(1, 20))));
      @(negedge clk);
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    order_queue[0].delete();
    order_queue[1].delete();
    report_queue.delete();
  endtask

  // Orders whose decision has not left may still see the new kill value.
  task automatic open_kill_window();
    kill_free = 1'b1;
    for (int lane = 0; lane < 2; lane++)
      foreach (expected[lane][i])
        expected[lane][i].or_killed = 1'b1;
  endtask

  // WORKLOAD
  // Both lanes every cycle, a third of the orders spreads, legs taking the sub-banks in turn so that no two legs
  // of one cycle meet in a sub-bank.
  localparam int WORKLOAD_CYCLES = 1200;
  localparam int WORKLOAD_MARGIN = 100;

  task automatic test_workload();
    int slots [$];
    logic [23:0] tags [$];
    int next_sub_bank;
    longint start;
    int count;
    real rate;

    for (int row = 1; row <= 4; row++)
      for (int index = 0; index < 16; index++)
        slots.push_back(row * 16 + index);
    foreach (slots[i])
      setup_slot(slots[i], LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
    set_kill(1'b0);

    workload_fills = 1'b1;
    next_sub_bank = 0;
    start = cycle + 8;
    for (int step = 0; step < WORKLOAD_CYCLES; step++) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [127:0] desc;
        int slot_a, slot_b;
        slot_a = $urandom_range(1, 4) * 16 + next_sub_bank;
        next_sub_bank = (next_sub_bank + 1) % 16;
        if ($urandom_range(2) == 0) begin
          slot_b = $urandom_range(1, 4) * 16 + next_sub_bank;
          next_sub_bank = (next_sub_bank + 1) % 16;
          desc = spread_order(lane, slot_a, slot_b, 1'($urandom), 32'($urandom_range(1, 40)));
        end else begin
          desc = single_order(lane, slot_a, 1'($urandom), 32'($urandom_range(1, 40)));
        end
        tags.push_back(desc[23:0]);
        send_order(lane, desc, start + step);
      end
    end
    wait_quiet();
    workload_fills = 1'b0;
    wait_quiet();

    count = 0;
    foreach (tags[i])
      if (accepted_at.exists(tags[i]) && accepted_at[tags[i]] >= start + WORKLOAD_MARGIN &&
          accepted_at[tags[i]] < start + WORKLOAD_CYCLES - WORKLOAD_MARGIN)
        count++;
    rate = real'(count) / real'(WORKLOAD_CYCLES - 2 * WORKLOAD_MARGIN);
    $display("FIGURE orders_per_cycle %.3f", rate);
    if (rate < 2.0)
      fail($sformatf("sustained rate %.3f orders per cycle, the specification requires 2.0", rate));

    foreach (slots[i])
      check_slot(slots[i]);
    check_counters();
    check_status();
  endtask

  // SAME SLOT
  task automatic test_same_slot();
    int slot, report_slot;
    logic [23:0] tags [$];
    longint first, last;
    real lane_rate, mixed_rate;

    slot = slot_of(8'h2a, 0, 5);
    report_slot = slot_of(8'h2b, 1, 2);
    setup_slot(slot, 3000, 2500, 2000, 100, 50, 0, 0);
    setup_slot(report_slot, LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 5000, 5000);
    set_kill(1'b0);

    // one lane, a leg every cycle
    first = cycle + 8;
    for (int i = 0; i < 200; i++) begin
      logic [127:0] desc;
      desc = single_order(0, slot, 1'($urandom), 32'($urandom_range(1, 60)));
      tags.push_back(desc[23:0]);
      send_order(0, desc, first + i);
    end
    wait_quiet();
    first = accepted_at[tags[0]];
    last = accepted_at[tags[$]];
    lane_rate = 200.0 / real'(last - first + 1);
    check_slot(slot);

    // lanes taking turns
    tags.delete();
    first = cycle + 8;
    for (int i = 0; i < 120; i++) begin
      logic [127:0] desc;
      desc = single_order(i % 2, slot, 1'($urandom), 32'($urandom_range(1, 40)));
      tags.push_back(desc[23:0]);
      send_order(i % 2, desc, first + i);
    end
    wait_quiet();
    for (int i = 1; i < 120; i++)
      if (accepted_at[tags[i]] != accepted_at[tags[i - 1]] + 1)
        fail($sformatf("alternating orders %0d and %0d not accepted on consecutive cycles", i - 1, i));
    mixed_rate = 120.0 / real'(accepted_at[tags[$]] - accepted_at[tags[0]] + 1);
    check_slot(slot);

    // reports back to back on one slot
    for (int i = 0; i < 64; i++)
      send_report(report(report_slot, ($urandom_range(1) == 0) ? EXE_FILL : EXE_CANCEL, 1'($urandom),
                         20'($urandom_range(1, 70))));
    wait_quiet();
    check_slot(report_slot);

    $display("FIGURE same_slot_legs_per_cycle %.3f", (lane_rate < mixed_rate) ? lane_rate : mixed_rate);
    if (lane_rate < 1.0 || mixed_rate < 1.0)
      fail($sformatf("same-slot rate %.3f on one lane and %.3f with lanes taking turns, at least 1.0 required",
                     lane_rate, mixed_rate));
    check_counters();
  endtask

  // LATENCY
  task automatic isolated(input int lane, input logic [127:0] desc);
    send_order(lane, desc);
    wait_quiet(4);
  endtask

  task automatic test_latency();
    int fail_slot;
    logic [127:0] desc;

    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int sub_bank = 0; sub_bank < 2; sub_bank++)
        setup_slot(slot_of(3, sub_bank, bank), 1000, 1000, 1000);
    fail_slot = slot_of(5, 1, 7);
    setup_slot(fail_slot, 0, 0, 0);
    set_kill(1'b0);
    latency_max = 0;
    latency_min = 1000;

    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int sub_bank = 0; sub_bank < 2; sub_bank++)
        for (int lane = 0; lane < 2; lane++)
          isolated(lane, single_order(lane, slot_of(3, sub_bank, bank), 1'(lane ^ sub_bank), 32'(bank + 1)));

    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int lane = 0; lane < 2; lane++)
        isolated(lane, spread_order(lane, slot_of(3, lane, bank), slot_of(3, 1 - lane, 7 - bank), 1'(bank), 2));

    for (int lane = 0; lane < 2; lane++) begin
      isolated(lane, single_order(lane, fail_slot, SIDE_BUY, 1));
      isolated(lane, spread_order(lane, slot_of(3, 0, 0), fail_slot, SIDE_SELL, 1));
      isolated(lane, spread_order(lane, fail_slot, slot_of(3, 0, 3), SIDE_BUY, 1));
      desc = single_order(lane, slot_of(3, 0, 1), SIDE_BUY, 1);
      desc[DESC_TYPE_LSB +: 4] = 4'h7;
      isolated(lane, desc);
      isolated(lane, single_order(lane, slot_of(3, 0, 1), SIDE_BUY, 0));
      isolated(lane, spread_order(lane, slot_of(3, 0, 1), slot_of(3, 0, 1), SIDE_BUY, 1));
    end

    set_kill(1'b1);
    for (int lane = 0; lane < 2; lane++)
      isolated(lane, single_order(lane, slot_of(3, 0, 7), SIDE_BUY, 1));
    set_kill(1'b0);

    $display("FIGURE uncontended_latency_cycles %0d", latency_max);
    if (latency_max > 13)
      fail($sformatf("uncontended latency %0d cycles, the specification allows 13", latency_max));

    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int sub_bank = 0; sub_bank < 2; sub_bank++)
        check_slot(slot_of(3, sub_bank, bank));
    check_slot(fail_slot);
    check_counters();
  endtask

  // CONTENTION
  // Sub-bank 0 of bank 5 takes every request here.
  function automatic int contended_slot(input int row);
    return slot_of(row, 0, 5);
  endfunction

  // CONTENTION IN EVERY SUB-BANK
  // Small legs on rows of their own keep one sub-bank busy, so that the requests of each case wait as queue heads
  // and meet in the issue select. In each case the older request comes from the source that loses a tie.
  localparam int BUSY_ROW = 8'h80;             // two rows a lane, lane 0 first
  localparam int REPORT_ROW = 8'h84;
  localparam int CASE_ROW = 8'h88;             // one row a case
  localparam int FAR_ROW = 8'h8f;              // zero limits in sub-bank 0, full limits in sub-bank 1

  // The far leg of a spread goes to the bank opposite, where it fails or passes.
  function automatic int far_slot(input int bank, input bit pass);
    return slot_of(FAR_ROW, int'(pass), (bank + 4) % NUM_BANKS);
  endfunction

  function automatic int busy_slot(input int bank, input int sub_bank, input int lane, input int index);
    return slot_of(BUSY_ROW + 2 * lane + index, sub_bank, bank);
  endfunction

  function automatic logic [127:0] busy_order(input int bank, input int sub_bank, input int lane);
    return single_order(lane, busy_slot(bank, sub_bank, lane, $urandom_range(1)), 1'($urandom),
                        32'($urandom_range(1, 3)));
  endfunction

  // The lane sends every cycle until the failed spread of the other lane has been decided, then sends its order
  // on the released slot.
  task automatic release_against_lane(input int bank, input int sub_bank, input int lane);
    logic [127:0] spread, later;
    int slot, tail;

    slot = slot_of(CASE_ROW + 3 + lane, sub_bank, bank);
    spread = spread_order(1 - lane, slot, far_slot(bank, 1'b0), SIDE_BUY, 100);
    later = single_order(lane, slot, SIDE_BUY, 100);
    send_order(1 - lane, spread);
    tail = -1;
    for (int step = 0; step < WAIT_LIMIT && tail != 0; step++) begin
      if (order_queue[lane].size() < 2) begin
        if (tail < 0 && decided_at.exists(spread[23:0])) begin
          send_order(lane, later);
          tail = 6;
        end else begin
          send_order(lane, busy_order(bank, sub_bank, lane));
        end
      end
      if (tail > 0)
        tail--;
      @(negedge clk);
    end
    wait_quiet(4);
    expect_decision(spread, 1'b0, 1'b1, REASON_SIDE_LIMIT);
    expect_decision(later, 1'b1, 1'b0, REASON_NONE);
  endtask

  // Both lanes send a spread every cycle for eight cycles and then small legs for ten, while reports arrive every
  // cycle, so that the releases wait in the sub-bank together. Spread k (lane k % 2, cycle k / 2) fails its far leg
  // and releases the near one where bit k of the pattern is set, and commits otherwise. With twelve pending entries
  // the first twelve spreads take entries 0, 11, 1, 10 and so on, and the last four take those that the first
  // commits free. The first patterns put every other entry right behind entry 2 in the release order. The next
  // eight commit only one of the first twelve spreads, whose entry then goes to spread 12 and is released after all
  // the others, so that together the patterns release every entry ahead of every other one. The last ones put more
  // pairs of entries next to each other in the release order, 7 and then 11 among them, which is where a head that
  // overlooks one earlier release shows.
  localparam logic [15:0] RELEASE_PATTERNS [23] = '{16'hffff, 16'hffdf, 16'hff9f, 16'hff1f, 16'hfe1f, 16'hfc1f,
                                                    16'hf81f, 16'h1010, 16'h2010, 16'h4010, 16'h8010, 16'hfffe,
                                                    16'hfffd, 16'hfffb, 16'hfff7, 16'hffef, 16'hfdff, 16'hfbff,
                                                    16'hf7ff, 16'h13fd, 16'hf4a7, 16'hd2b2, 16'ha671};

  // Every spread quantity has bit 5 set, so that two releases merged into one can never apply the right sum.
  // A slot read of the case row can be started during the burst, so that its service request waits in the
  // sub-bank together with releases.
  task automatic release_burst(input int bank, input int sub_bank, input logic [15:0] pattern, input int read_at = -1);
    longint start;
    start = cycle + 8;
    for (int step = 0; step < 18; step++) begin
      for (int lane = 0; lane < 2; lane++)
        if (step < 8)
          send_order(lane, spread_order(lane, busy_slot(bank, sub_bank, lane, step % 2),
                                        far_slot(bank, !pattern[2 * step + lane]), 1'($urandom),
                                        32'(32 + $urandom_range(1, 31))), start + step);
        else
          send_order(lane, busy_order(bank, sub_bank, lane), start + step);
      send_report(report(slot_of(REPORT_ROW, sub_bank, bank), ($urandom_range(1) == 0) ? EXE_FILL : EXE_CANCEL,
                         1'($urandom), 20'($urandom_range(1, 60))), start + step);
    end
    if (read_at >= 0) begin
      wait_cycles(int'(start + read_at - cycle));
      check_slot(slot_of(CASE_ROW, sub_bank, bank));
    end
    wait_quiet();
  endtask

  task automatic contend_in_sub_bank(input int bank, input int sub_bank);
    logic [127:0] first, second;
    longint start;
    int report_base;

    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 2; index++)
        setup_slot(busy_slot(bank, sub_bank, lane, index), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
    setup_slot(slot_of(REPORT_ROW, sub_bank, bank), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 100000, 100000);
    for (int index = 0; index < 5; index++)
      setup_slot(slot_of(CASE_ROW + index, sub_bank, bank), 100, 100, 100, 0, 0, (index == 1 || index == 2) ? 100 : 0,
                 0);

    // lane 1 one cycle ahead of lane 0
    first = single_order(1, slot_of(CASE_ROW, sub_bank, bank), SIDE_BUY, 100);
    second = single_order(0, slot_of(CASE_ROW, sub_bank, bank), SIDE_BUY, 100);
    start = cycle + 8;
    for (int step = 0; step < 8; step++) begin
      send_order(1, (step == 4) ? first : busy_order(bank, sub_bank, 1), start + step);
      send_order(0, (step == 5) ? second : busy_order(bank, sub_bank, 0), start + step);
    end
    wait_quiet(4);
    expect_same_cycle(first, second, 1);
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    expect_decision(second, 1'b0, 1'b0, REASON_SIDE_LIMIT);

    // a cancel accepted four cycles ahead of a buy that needs its room, while the buy's lane sends every cycle
    for (int lane = 0; lane < 2; lane++) begin
      first = single_order(lane, slot_of(CASE_ROW + 1 + lane, sub_bank, bank), SIDE_BUY, 100);
      report_base = report_accepted.size();
      start = cycle + 8;
      send_report(report(slot_of(CASE_ROW + 1 + lane, sub_bank, bank), EXE_CANCEL, SIDE_BUY, 100), start + 1);
      for (int step = 0; step < 10; step++)
        send_order(lane, (step == 5) ? first : busy_order(bank, sub_bank, lane), start + step);
      wait_quiet(4);
      if (report_accepted.size() != report_base + 1 || accepted_at[first[23:0]] - report_accepted[report_base] < 3)
        fail($sformatf("bank %0d sub-bank %0d: the cancel was not accepted three cycles ahead of the lane %0d buy",
                       bank, sub_bank, lane));
      expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    end

    // a released leg ahead of a later buy of either lane
    for (int lane = 0; lane < 2; lane++)
      release_against_lane(bank, sub_bank, lane);

    // bursts of spreads whose releases wait in the sub-bank together
    foreach (RELEASE_PATTERNS[i])
      release_burst(bank, sub_bank, RELEASE_PATTERNS[i], (i == 0) ? 12 : -1);
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 2; index++)
        check_slot(busy_slot(bank, sub_bank, lane, index));
    check_slot(slot_of(REPORT_ROW, sub_bank, bank));
  endtask

  task automatic test_contention();
    logic [127:0] first, second;
    longint start;
    int report_base;

    for (int row = 8'h10; row < 8'h20; row++)
      setup_slot(contended_slot(row), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 1000, 1000);
    for (int row = 8'h20; row < 8'h26; row++)
      setup_slot(contended_slot(row), 100, 100, 100);
    set_kill(1'b0);

    // same-cycle pair with room for one, no backlog
    first = single_order(0, contended_slot(8'h20), SIDE_BUY, 60);
    second = single_order(1, contended_slot(8'h20), SIDE_BUY, 60);
    start = cycle + 8;
    send_order(0, first, start);
    send_order(1, second, start);
    wait_quiet();
    expect_same_cycle(first, second);
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    expect_decision(second, 1'b0, 1'b0, REASON_SIDE_LIMIT);

    // same-cycle pair behind a lane 0 backlog: weight counts from arrival, so lane 0 still goes first
    start = cycle + 8;
    for (int k = 0; k < 3; k++)
      send_order(0, spread_order(0, contended_slot(8'h10 + 2 * k), contended_slot(8'h11 + 2 * k), SIDE_BUY, 10),
                 start + k);
    first = single_order(0, contended_slot(8'h21), SIDE_BUY, 100);
    second = single_order(1, contended_slot(8'h21), SIDE_BUY, 100);
    send_order(0, first, start + 3);
    send_order(1, second, start + 3);
    wait_quiet();
    expect_same_cycle(first, second);
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    expect_decision(second, 1'b0, 1'b0, REASON_SIDE_LIMIT);

    // lane 1 one cycle earlier behind a lane 1 backlog: lane 0 has no priority across cycles
    start = cycle + 8;
    for (int k = 0; k < 3; k++)
      send_order(1, spread_order(1, contended_slot(8'h16 + 2 * k), contended_slot(8'h17 + 2 * k), SIDE_SELL, 10),
                 start + k);
    first = single_order(1, contended_slot(8'h22), SIDE_SELL, 100);
    second = single_order(0, contended_slot(8'h22), SIDE_SELL, 100);
    send_order(1, first, start + 3);
    send_order(0, second, start + 4);
    wait_quiet();
    expect_same_cycle(first, second, 1);
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    expect_decision(second, 1'b0, 1'b0, REASON_SIDE_LIMIT);

    // a cancel queued behind earlier reports still executes before a later lane 1 buy on its slot
    load_positions(contended_slot(8'h23), 0, 0, 100, 0);
    report_base = report_accepted.size();
    start = cycle + 8;
    for (int k = 0; k < 4; k++)
      send_report(report(contended_slot(8'h1c + k), EXE_FILL, SIDE_BUY, 1), start + k);
    for (int k = 0; k < 6; k++)
      send_order(0, single_order(0, contended_slot(8'h18 + k % 4), SIDE_BUY, 1), start + k);
    send_report(report(contended_slot(8'h23), EXE_CANCEL, SIDE_BUY, 100), start + 4);
    first = single_order(1, contended_slot(8'h23), SIDE_BUY, 100);
    send_order(1, first, start + 7);
    wait_quiet();
    if (report_accepted.size() != report_base + 5 || accepted_at[first[23:0]] - report_accepted[report_base + 4] < 3)
      fail("the cancel was not accepted three cycles ahead of the buy");
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);

    // report accepted after the decision executes after the leg
    first = single_order(0, contended_slot(8'h24), SIDE_BUY, 100);
    isolated(0, first);
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    send_report(report(contended_slot(8'h24), EXE_CANCEL, SIDE_BUY, 40));
    start = cycle + 12;
    first = single_order(1, contended_slot(8'h24), SIDE_BUY, 40);
    second = single_order(1, contended_slot(8'h24), SIDE_BUY, 1);
    send_order(1, first, start);
    send_order(1, second, start);
    wait_quiet();
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    expect_decision(second, 1'b0, 1'b0, REASON_SIDE_LIMIT);

    // net limit decides a same-cycle pair of opposite sides
    setup_slot(contended_slot(8'h25), 500, 500, 50, 0, 0, 0, 0);
    first = single_order(0, contended_slot(8'h25), SIDE_SELL, 40);
    second = single_order(1, contended_slot(8'h25), SIDE_SELL, 20);
    start = cycle + 8;
    send_order(0, first, start);
    send_order(1, second, start);
    wait_quiet();
    expect_same_cycle(first, second);
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    expect_decision(second, 1'b0, 1'b0, REASON_NET_LIMIT);

    for (int row = 8'h10; row < 8'h26; row++)
      check_slot(contended_slot(row));
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      setup_slot(slot_of(FAR_ROW, 0, bank), 0, 0, 0);
      setup_slot(slot_of(FAR_ROW, 1, bank), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int sub_bank = 0; sub_bank < 2; sub_bank++)
        contend_in_sub_bank(bank, sub_bank);

    // A request waits only for requests that reached its sub-bank earlier, and the queues and pending table hold
    // fewer than 40 of them, so no decision of this run may take more than 100 cycles.
    if (latency_max > 100)
      fail($sformatf("a decision took %0d cycles under contention, at most 100 expected", latency_max));
    check_counters();
  endtask

  // SPREADS
  task automatic test_spreads();
    int pass_a, pass_b, fail_a, fail_b, net_slot, pressure_fail, release_slot, full_slot;
    logic [127:0] desc;
    longint start;

    pass_a = slot_of(4, 0, 1);
    pass_b = slot_of(4, 1, 6);
    fail_a = slot_of(4, 0, 2);
    fail_b = slot_of(4, 1, 3);
    net_slot = slot_of(4, 0, 4);
    release_slot = slot_of(4, 1, 5);
    full_slot = slot_of(4, 1, 0);
    setup_slot(pass_a, 5000, 5000, 5000);
    setup_slot(pass_b, 5000, 5000, 5000);
    setup_slot(fail_a, 0, 0, 0);
    setup_slot(fail_b, 0, 0, 0);
    setup_slot(net_slot, 1000, 1000, 10);
    set_kill(1'b0);

    // outcomes of one spread
    desc = spread_order(0, pass_a, pass_b, SIDE_BUY, 50);
    isolated(0, desc);
    expect_decision(desc, 1'b1, 1'b0, REASON_NONE);
    desc = spread_order(1, fail_a, pass_b, SIDE_BUY, 30);
    isolated(1, desc);
    expect_decision(desc, 1'b0, 1'b0, REASON_SIDE_LIMIT);
    desc = spread_order(0, pass_a, fail_a, SIDE_SELL, 20);
    isolated(0, desc);
    expect_decision(desc, 1'b0, 1'b1, REASON_SIDE_LIMIT);
    desc = spread_order(1, fail_a, fail_b, SIDE_BUY, 5);
    isolated(1, desc);
    expect_decision(desc, 1'b0, 1'b0, REASON_SIDE_LIMIT);
    desc = spread_order(0, pass_a, net_slot, SIDE_BUY, 20);
    isolated(0, desc);
    expect_decision(desc, 1'b0, 1'b1, REASON_NET_LIMIT);
    desc = spread_order(1, net_slot, pass_b, SIDE_BUY, 20);
    isolated(1, desc);
    expect_decision(desc, 1'b0, 1'b0, REASON_NET_LIMIT);
    check_slot(pass_a);
    check_slot(pass_b);
    check_slot(fail_a);
    check_slot(fail_b);
    check_slot(net_slot);

    // an order taken just after a failed spread's decision sees the released leg
    setup_slot(release_slot, 100, 100, 100);
    desc = spread_order(0, release_slot, fail_b, SIDE_BUY, 100);
    send_order(0, desc);
    wait_quiet(0);
    expect_decision(desc, 1'b0, 1'b1, REASON_SIDE_LIMIT);
    desc = single_order(1, release_slot, SIDE_BUY, 100);
    send_order(1, desc);
    wait_quiet();
    expect_decision(desc, 1'b1, 1'b0, REASON_NONE);
    check_slot(release_slot);

    // sums of full-scale fields must not wrap
    setup_slot(full_slot, LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 32'hffff_ffff, 0, 32'hffff_ffff, 0);
    desc = single_order(0, full_slot, SIDE_BUY, 1);
    isolated(0, desc);
    expect_decision(desc, 1'b0, 1'b0, REASON_SIDE_LIMIT);
    load_positions(full_slot, 0, 32'hffff_ffff, 0, 32'hffff_ffff);
    desc = single_order(1, full_slot, SIDE_BUY, 1);
    isolated(1, desc);
    expect_decision(desc, 1'b0, 1'b0, REASON_NET_LIMIT);
    load_positions(full_slot, 32'hffff_ffff, 32'hffff_fff0, 0, 32'hffff_ffff);
    desc = spread_order(1, pass_a, full_slot, SIDE_BUY, 1);
    isolated(1, desc);
    expect_decision(desc, 1'b0, 1'b1, REASON_SIDE_LIMIT);
    check_slot(full_slot);
    check_slot(pass_a);

    // decode checks, first failing one wins
    for (int lane = 0; lane < 2; lane++) begin
      desc = single_order(lane, pass_a, SIDE_BUY, 1);
      desc[DESC_SLOT_B_LSB] = 1'b1;
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_RESERVED);
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (DESC_RESERVED_SINGLE[bit_index] && (bit_index % 9 == lane)) begin
          desc = single_order(lane, pass_a, SIDE_BUY, 1);
          desc[bit_index] = 1'b1;
          isolated(lane, desc);
          expect_decision(desc, 1'b0, 1'b0, REASON_RESERVED);
        end
      end
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (DESC_RESERVED_SPREAD[bit_index] && (bit_index % 11 == lane)) begin
          desc = spread_order(lane, pass_a, pass_b, SIDE_BUY, 1);
          desc[bit_index] = 1'b1;
          isolated(lane, desc);
          expect_decision(desc, 1'b0, 1'b0, REASON_RESERVED);
        end
      end

      desc = single_order(lane, pass_a, SIDE_BUY, 1);
      desc[DESC_TYPE_LSB +: 4] = 4'h0;
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_BAD_TYPE);
      desc[DESC_TYPE_LSB +: 4] = 4'h3;
      desc[127] = 1'b1;
      desc[DESC_TAG_LSB +: TAG_W] = next_tag(lane);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_BAD_TYPE);
      desc = single_order(lane, pass_a, SIDE_BUY, 0);
      desc[DESC_TYPE_LSB +: 4] = 4'hf;
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_BAD_TYPE);

      desc = single_order(lane, pass_a, SIDE_BUY, 0);
      desc[120] = 1'b1;
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_RESERVED);
      desc = single_order(lane, pass_a, SIDE_BUY, 0);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_BAD_QTY);
      desc = single_order(lane, pass_a, SIDE_SELL, 32'h0010_0000);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_BAD_QTY);
      desc = spread_order(lane, pass_a, pass_b, SIDE_SELL, 32'hffff_ffff);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_BAD_QTY);
      desc = single_order(lane, fail_a, SIDE_BUY, 32'h000f_ffff);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_SIDE_LIMIT);
      desc = spread_order(lane, pass_b, pass_b, SIDE_BUY, 0);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_BAD_QTY);
      desc = spread_order(lane, pass_b, pass_b, SIDE_BUY, 3);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_SAME_SLOT);
    end

    set_kill(1'b1);
    for (int lane = 0; lane < 2; lane++) begin
      desc = spread_order(lane, pass_b, pass_b, SIDE_BUY, 3);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_SAME_SLOT);
      desc = single_order(lane, pass_a, SIDE_BUY, 3);
      desc[31] = 1'b1;
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_RESERVED);
      desc = spread_order(lane, pass_a, pass_b, SIDE_BUY, 3);
      isolated(lane, desc);
      expect_decision(desc, 1'b0, 1'b0, REASON_KILLED);
    end
    set_kill(1'b0);
    check_slot(pass_a);
    check_slot(pass_b);

    // both lanes sending spreads into one bank every cycle, so the pending table fills and spreads throttle;
    // every fourth spread has a leg on a slot with zero limits and releases its other leg
    pressure_fail = slot_of(8'h48, 1, 2);
    setup_slot(pressure_fail, 0, 0, 0);
    for (int row = 8'h40; row < 8'h48; row++) begin
      setup_slot(slot_of(row, 0, 2), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
      setup_slot(slot_of(row, 1, 2), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
    end
    start = cycle + 8;
    for (int step = 0; step < 48; step++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int slot_a, slot_b;
        slot_a = slot_of(8'h40 + $urandom_range(7), 0, 2);
        slot_b = ((step + lane) % 4 == 0) ? pressure_fail : slot_of(8'h40 + $urandom_range(7), 1, 2);
        if ($urandom_range(1) == 0)
          send_order(lane, spread_order(lane, slot_a, slot_b, 1'($urandom), 32'($urandom_range(1, 30))), start + step);
        else
          send_order(lane, spread_order(lane, slot_b, slot_a, 1'($urandom), 32'($urandom_range(1, 30))), start + step);
      end
    end
    wait_quiet();
    check_slot(pressure_fail);
    for (int row = 8'h40; row < 8'h48; row++) begin
      check_slot(slot_of(row, 0, 2));
      check_slot(slot_of(row, 1, 2));
    end
    spreads_on_last_entries();

    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int sub_bank = 0; sub_bank < 2; sub_bank++) begin
        setup_slot(slot_of(PRESSURE_ROW + PRESSURE_ROWS, sub_bank, bank), 0, 0, 0);
        for (int row = 0; row < PRESSURE_ROWS; row++)
          setup_slot(slot_of(PRESSURE_ROW + row, sub_bank, bank), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
      end
    for (int bank = 0; bank < NUM_BANKS; bank++)
      foreach (TABLE_PATTERNS[i])
        table_pattern(bank, TABLE_PATTERNS[i]);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      spread_pressure(bank);
    for (int bank = 0; bank < NUM_BANKS; bank += 2)
      spread_rate(bank, bank + 1);
    spread_disturbance(0, 0);
    spread_disturbance(5, 1);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int sub_bank = 0; sub_bank < 2; sub_bank++)
        for (int row = 0; row < PRESSURE_ROWS; row++)
          probe_slot(row % 2, slot_of(PRESSURE_ROW + row, sub_bank, bank));
    wait_quiet();
    check_counters();
  endtask

  // Legs one above and exactly at the room of each side tell the slot's filled and working sums without a read.
  function automatic void probe_slot(input int lane, input int slot);
    longint room;
    room = longint'(model.limit_word[slot][19:0]) - longint'(model.filled_long[slot]) -
           longint'(model.working_buy[slot]);
    if (room >= 1 && room < (1 << QTY_W) - 1) begin
      send_order(lane, single_order(lane, slot, SIDE_BUY, 32'(room + 1)));
      send_order(lane, single_order(lane, slot, SIDE_BUY, 32'(room)));
    end
    room = longint'(model.limit_word[slot][39:20]) - longint'(model.filled_short[slot]) -
           longint'(model.working_sell[slot]);
    if (room >= 1 && room < (1 << QTY_W) - 1) begin
      send_order(lane, single_order(lane, slot, SIDE_SELL, 32'(room + 1)));
      send_order(lane, single_order(lane, slot, SIDE_SELL, 32'(room)));
    end
  endfunction

  // PENDING TABLE STATES
  // Short bursts of spreads into one bank from an empty table leave its free entries in states that steady pressure
  // seldom reaches, such as only low entries free when three or four legs arrive together. A pattern gives, for twelve
  // cycles and the two lanes in turn, a kind of spread and the sub-bank of leg A. The kinds are 0 none, 1 both legs
  // in the bank in opposite sub-banks, 2 the same with leg A failing, 3 the same with leg B failing, 4 leg B in the
  // opposite bank, 5 the same with leg A failing, 6 both legs in one sub-bank, and 7 leg A in the opposite bank.
  // The patterns were picked from random ones, replayed with the bank's table in view, so that between them three
  // or more legs arrive at an idle table with each entry as the highest of two free ones, and four legs with most
  // entries as the second highest of four or more. The spreads that arrive then fail one leg, so that a leg given
  // a wrong entry leaves a release to go astray.
  localparam string TABLE_PATTERNS [11] = '{
    "302060005131000110310110000001010060000011202030",
    "011101015141111100013100010121316030010101603051",
    "003041013001403120015051100121310021010020201140",
    "410000406041010000411100012110610100206050014160",
    "100040201001413001704101010000510001112060112071",
    "004011706141604161704031406110415161114121416100",
    "004010210100316010010111513010013040702170510111",
    "401101415031510010600101002010110150402000000000",
    "604040407151515120014150200101012050215041204101",
    "010000403001000041010001010010616161016160301041",
    "200141004170210010100041500051303070014101002130"
  };

  task automatic table_pattern(input int bank, input string pattern);
    longint start;
    int far_bank;

    far_bank = (bank + NUM_BANKS / 2) % NUM_BANKS;
    start = cycle + 4;
    for (int i = 0; i < 24; i++) begin
      int lane, sub_bank, near, fail_slot, slot_a, slot_b;
      lane = i % 2;
      sub_bank = int'(pattern.getc(2 * i + 1)) - 48;
      near = slot_of(PRESSURE_ROW + lane, sub_bank, bank);
      fail_slot = slot_of(PRESSURE_ROW + PRESSURE_ROWS, sub_bank, bank);
      case (int'(pattern.getc(2 * i)) - 48)
        0: continue;
        1: begin slot_a = near; slot_b = slot_of(PRESSURE_ROW + 2 + lane, 1 - sub_bank, bank); end
        2: begin slot_a = fail_slot; slot_b = slot_of(PRESSURE_ROW + 2 + lane, 1 - sub_bank, bank); end
        3: begin slot_a = near; slot_b = slot_of(PRESSURE_ROW + PRESSURE_ROWS, 1 - sub_bank, bank); end
        4: begin slot_a = near; slot_b = slot_of(PRESSURE_ROW + 2 + lane, sub_bank, far_bank); end
        5: begin slot_a = fail_slot; slot_b = slot_of(PRESSURE_ROW + 2 + lane, sub_bank, far_bank); end
        6: begin slot_a = near; slot_b = slot_of(PRESSURE_ROW + 1 + 2 * lane, sub_bank, bank); end
        default: begin
          slot_a = slot_of(PRESSURE_ROW + lane, sub_bank, far_bank);
          slot_b = slot_of(PRESSURE_ROW + 2 + lane, 1 - sub_bank, bank);
        end
      endcase
      send_order(lane, spread_order(lane, slot_a, slot_b, 1'($urandom), 32'($urandom_range(1, 20))), start + i / 2);
    end
    wait_quiet(12);
  endtask

  // PENDING TABLE UNDER PRESSURE
  // Both lanes send spreads into one bank in bursts with gaps between them, so that the table fills, spreads wait
  // for entries and the waiting legs drain again, and arrivals meet the table in many states. A quarter of the
  // spreads has a leg on a slot with zero limits, and some have their other leg in another bank.
  localparam int PRESSURE_ROW = 8'h60;
  localparam int PRESSURE_ROWS = 4;            // rows with full limits, then one with zero limits

  function automatic int pressure_slot(input int bank, input int sub_bank);
    return slot_of(PRESSURE_ROW + $urandom_range(PRESSURE_ROWS - 1), sub_bank, bank);
  endfunction

  task automatic spread_pressure(input int bank);
    longint start;
    int step;

    start = cycle + 8;
    step = 0;
    for (int burst = 0; burst < 24; burst++) begin
      int length;
      length = $urandom_range(4, 12);
      for (int i = 0; i < length; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          int near, far, sub_bank;
          if ($urandom_range(3) == 0)
            continue;
          sub_bank = $urandom_range(1);
          near = pressure_slot(bank, sub_bank);
          if ($urandom_range(3) == 0)
            far = slot_of(PRESSURE_ROW + PRESSURE_ROWS, $urandom_range(1), bank);
          else if ($urandom_range(5) == 0)
            far = pressure_slot((bank + 1 + $urandom_range(NUM_BANKS - 2)) % NUM_BANKS, $urandom_range(1));
          else
            far = pressure_slot(bank, $urandom_range(1));
          if (far == near)
            far = pressure_slot(bank, 1 - sub_bank);
          if ($urandom_range(1) == 0)
            send_order(lane, spread_order(lane, near, far, 1'($urandom), 32'($urandom_range(1, 30))), start + step);
          else
            send_order(lane, spread_order(lane, far, near, 1'($urandom), 32'($urandom_range(1, 30))), start + step);
        end
        step++;
      end
      step += $urandom_range(3, 10);
    end
    wait_quiet(4);
  endtask

  // FULL RATE OF SPREADS
  // Lane 0 sends spreads from sub-bank 0 of one bank to sub-bank 1 of the other and lane 1 the other way round,
  // every cycle, so both banks take two spread legs a cycle, which is what the twelve pending entries are sized for
  // (plan, Pending-spread entries). Every leg has a sub-bank of its own, so both lanes must keep one order a cycle.
  localparam int RATE_CYCLES = 240;
  localparam int RATE_MARGIN = 40;

  task automatic spread_rate(input int bank_a, input int bank_b);
    logic [23:0] tags [$];
    longint start;
    int count;
    real rate;

    start = cycle + 8;
    for (int step = 0; step < RATE_CYCLES; step++)
      for (int lane = 0; lane < 2; lane++) begin
        logic [127:0] desc;
        desc = spread_order(lane, pressure_slot(bank_a, lane), pressure_slot(bank_b, 1 - lane), 1'($urandom),
                            32'($urandom_range(1, 30)));
        tags.push_back(desc[23:0]);
        send_order(lane, desc, start + step);
      end
    wait_quiet(4);

    count = 0;
    foreach (tags[i])
      if (accepted_at.exists(tags[i]) && accepted_at[tags[i]] >= start + RATE_MARGIN &&
          accepted_at[tags[i]] < start + RATE_CYCLES - RATE_MARGIN)
        count++;
    rate = real'(count) / real'(RATE_CYCLES - 2 * RATE_MARGIN);
    $display("banks %0d and %0d: spreads at %.3f orders per cycle", bank_a, bank_b, rate);
    if (rate < 2.0)
      fail($sformatf("banks %0d and %0d took spreads at %.3f orders per cycle, 2.0 required", bank_a, bank_b, rate));
  endtask

  // SPREADS AFTER A ONE-CYCLE DISTURBANCE
  // Lane 0 offers one calendar spread a cycle into one bank, leg A in sub-bank 0 and leg B in sub-bank 1, while every
  // other source is idle. About 250 cycles in, one request takes an issue cycle of sub-bank 1: a cancel report
  // (disturbance 0) or a single order of lane 1 (disturbance 1). From 100 cycles after it to the end of the burst the
  // lane must again take one spread a cycle, each decided within 13 cycles (Pending-spread entries in the plan: an
  // entry lives six cycles, and twelve entries carry the peak).
  localparam int DISTURB_BEFORE = 250;
  localparam int DISTURB_AFTER = 650;
  localparam int DISTURB_SETTLE = 100;
  localparam int DISTURB_LATENCY = 13;

  task automatic spread_disturbance(input int bank, input int disturbance);
    int slots_a [2], slots_b [2];
    logic [23:0] tags [$];
    longint start, window_start, window_end;
    int count, late;

    // slots are assigned one by one: an array literal of function calls gave both elements one slot in one simulator
    slots_a[0] = slot_of(8'h96, 0, bank);
    slots_a[1] = slot_of(8'h97, 0, bank);
    slots_b[0] = slot_of(8'h96, 1, bank);
    slots_b[1] = slot_of(8'h97, 1, bank);
    for (int k = 0; k < 2; k++) begin
      setup_slot(slots_a[k], LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
      setup_slot(slots_b[k], LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
    end
    set_kill(1'b0);
    wait_quiet();

    start = cycle + 8;
    for (int step = 0; step < DISTURB_BEFORE + DISTURB_AFTER; step++) begin
      logic [127:0] desc;
      desc = spread_order(0, slots_a[step % 2], slots_b[step % 2], 1'(step % 3 == 0), 1);
      tags.push_back(desc[23:0]);
      send_order(0, desc, start + step);
    end
    if (disturbance == 0)
      send_report(report(slots_b[0], EXE_CANCEL, SIDE_SELL, 1), start + DISTURB_BEFORE);
    else
      send_order(1, single_order(1, slots_b[1], SIDE_BUY, 1), start + DISTURB_BEFORE);
    wait_quiet();

    window_start = start + DISTURB_BEFORE + DISTURB_SETTLE;
    window_end = start + DISTURB_BEFORE + DISTURB_AFTER - 8;
    count = 0;
    late = 0;
    foreach (tags[i])
      if (accepted_at.exists(tags[i]) && accepted_at[tags[i]] >= window_start && accepted_at[tags[i]] < window_end) begin
        count++;
        if (!decided_at.exists(tags[i]) || decided_at[tags[i]] - accepted_at[tags[i]] > DISTURB_LATENCY)
          late++;
      end
    $display("bank %0d, disturbance %0d: %.3f spreads per cycle after it, %0d decided later than %0d cycles", bank,
             disturbance, real'(count) / real'(window_end - window_start), late, DISTURB_LATENCY);
    if (count != window_end - window_start)
      fail($sformatf("bank %0d, disturbance %0d: lane 0 took %0d spreads in %0d cycles after it, one a cycle required",
                     bank, disturbance, count, window_end - window_start));
    if (late != 0)
      fail($sformatf("bank %0d, disturbance %0d: %0d spreads decided later than %0d cycles", bank, disturbance, late,
                     DISTURB_LATENCY));
  endtask

  // SPREADS ON THE LAST REORDER ENTRIES
  // A lane gives its k-th order after a core reset reorder entry k modulo REORDER_DEPTH, so the lane's order count
  // tells which entry the next order takes.
  task automatic fill_to_entry(input int lane, input int entry, input int slot);
    int count;
    count = (entry - int'(model.counter[lane] % REORDER_DEPTH) + REORDER_DEPTH) % REORDER_DEPTH;
    repeat (count)
      send_order(lane, single_order(lane, slot, SIDE_BUY, 1));
    wait_quiet(4);
    if (model.counter[lane] % REORDER_DEPTH != entry)
      fail($sformatf("lane %0d is at reorder entry %0d, the case needs %0d", lane, model.counter[lane] % REORDER_DEPTH,
                     entry));
  endtask

  // Lane 1 takes spreads on entries 23, 27 and 31 and lane 0 on entry 31, and both lanes then wrap to entry 0.
  task automatic spreads_on_last_entries();
    int near_a, near_b, far_b, fail_slot, filler [2];
    logic [127:0] desc, first, second;
    longint start;

    near_a = slot_of(8'h30, 0, 1);
    near_b = slot_of(8'h30, 1, 1);
    far_b = slot_of(8'h30, 1, 6);
    fail_slot = slot_of(8'h30, 0, 6);
    filler[0] = slot_of(8'h31, 0, 3);
    filler[1] = slot_of(8'h31, 1, 5);
    setup_slot(near_a, 5000, 5000, 5000);
    setup_slot(near_b, 5000, 5000, 5000);
    setup_slot(far_b, 5000, 5000, 5000);
    setup_slot(fail_slot, 0, 0, 0);
    setup_slot(filler[0], LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
    setup_slot(filler[1], LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);

    // entry 23, both legs in one bank, one in each sub-bank
    fill_to_entry(1, 23, filler[1]);
    desc = spread_order(1, near_a, near_b, SIDE_BUY, 7);
    isolated(1, desc);
    expect_decision(desc, 1'b1, 1'b0, REASON_NONE);

    // entry 27, leg B fails and leg A is released
    fill_to_entry(1, 27, filler[1]);
    desc = spread_order(1, near_a, fail_slot, SIDE_SELL, 5);
    isolated(1, desc);
    expect_decision(desc, 1'b0, 1'b1, REASON_SIDE_LIMIT);

    // entry 31 of both lanes in one cycle, on four sub-banks
    fill_to_entry(0, 31, filler[0]);
    fill_to_entry(1, 31, filler[1]);
    start = cycle + 4;
    first = spread_order(0, fail_slot, near_b, SIDE_BUY, 3);
    second = spread_order(1, near_a, far_b, SIDE_BUY, 4);
    send_order(0, first, start);
    send_order(1, second, start);
    wait_quiet(4);
    expect_same_cycle(first, second);
    expect_decision(first, 1'b0, 1'b0, REASON_SIDE_LIMIT);
    expect_decision(second, 1'b1, 1'b0, REASON_NONE);

    // entry 0 again
    start = cycle + 4;
    first = single_order(0, near_b, SIDE_SELL, 2);
    second = single_order(1, far_b, SIDE_BUY, 2);
    send_order(0, first, start);
    send_order(1, second, start);
    wait_quiet(4);
    if (model.counter[0] % REORDER_DEPTH != 1 || model.counter[1] % REORDER_DEPTH != 1)
      fail("the lanes did not wrap to reorder entry 0");
    expect_decision(first, 1'b1, 1'b0, REASON_NONE);
    expect_decision(second, 1'b1, 1'b0, REASON_NONE);

    check_slot(near_a);
    check_slot(near_b);
    check_slot(far_b);
    check_slot(fail_slot);
    check_slot(filler[0]);
    check_slot(filler[1]);
  endtask

  // ARRIVAL ORDER
  // With nothing waiting in the top, a report reaches its bank two cycles after its handshake and a leg three (plan,
  // Latency), and a sub-bank issues in arrival order with ties going to the lanes. A case sends two small legs from
  // each lane and maybe a report into one sub-bank, then a cancel and a leg that needs the cancel's room, so that the
  // two meet as stored queue heads behind a short backlog. Taken at one edge, the cancel arrives first. Taken a cycle
  // after the leg, it arrives with the leg and goes second. A lane has at most three legs without a decision in a
  // sub-bank and far fewer than 32 orders in flight, and a sub-bank at most two reports, so nothing waits in the top.
  localparam int ARRIVAL_ROW = 8'h90;          // case slot, then the slot of the backlog
  localparam int ARRIVAL_ROUNDS = 128;

  longint arrival_reports [$];                 // planned handshakes of the reports
  longint arrival_legs [logic [23:0]];         // planned handshakes of the case legs, by tag

  function automatic void arrival_report(input logic [95:0] data, input longint at);
    send_report(data, at);
    arrival_reports.push_back(at + 1);
  endfunction

  function automatic void arrival_case(input int bank, input int sub_bank, input longint start);
    int slot, backlog, lane;
    bit together;
    logic side;
    logic [31:0] working, filled, cancel;
    logic [127:0] leg;

    slot = slot_of(ARRIVAL_ROW, sub_bank, bank);
    backlog = slot_of(ARRIVAL_ROW + 1, sub_bank, bank);
    lane = $urandom_range(1);
    together = 1'($urandom);
    side = 1'($urandom);
    if ((side == SIDE_BUY ? model.working_buy[slot] : model.working_sell[slot]) < 2)
      side = !side;
    working = (side == SIDE_BUY) ? model.working_buy[slot] : model.working_sell[slot];
    filled = (side == SIDE_BUY) ? model.filled_long[slot] : model.filled_short[slot];
    if (working < 2)
      fail($sformatf("slot %03h has no working quantity left for an arrival case", slot));
    cancel = working / 2;

    for (int step = 0; step < 3; step++)
      for (int other = 0; other < 2; other++)
        if (step == 2 && other == lane) begin
          leg = single_order(lane, slot, side, {12'd0, LIMIT_MAX} - filled - (working - cancel));
          send_order(lane, leg, start + step);
          arrival_legs[leg[23:0]] = start + step + 1;
        end else begin
          send_order(other, single_order(other, backlog, 1'($urandom), 1), start + step);
        end
    if ($urandom_range(1) == 0)
      arrival_report(report(backlog, ($urandom_range(1) == 0) ? EXE_FILL : EXE_CANCEL, 1'($urandom), 1), start + 1);
    arrival_report(report(slot, EXE_CANCEL, side, cancel[19:0]), start + (together ? 2 : 3));
  endfunction

  // A slot read whose write is taken after a cancel on its slot, while the cancel still waits behind older legs and
  // reports, must show the cancel.
  task automatic read_behind_backlog(input int bank, input int sub_bank);
    int slot, backlog, report_base;
    logic side;
    logic [31:0] working, value;
    longint start;

    slot = slot_of(ARRIVAL_ROW, sub_bank, bank);
    backlog = slot_of(ARRIVAL_ROW + 1, sub_bank, bank);
    side = 1'($urandom);
    if ((side == SIDE_BUY ? model.working_buy[slot] : model.working_sell[slot]) < 2)
      side = !side;
    working = (side == SIDE_BUY) ? model.working_buy[slot] : model.working_sell[slot];

    start = cycle + 4;
    for (int step = 0; step < 8; step++)
      for (int lane = 0; lane < 2; lane++)
        send_order(lane, single_order(lane, backlog, 1'($urandom), 1), start + step);
    for (int step = 0; step < 3; step++)
      send_report(report(backlog, EXE_CANCEL, 1'($urandom), 1), start + 3 + step);
    send_report(report(slot, EXE_CANCEL, side, 20'(working / 2)), start + 6);
    report_base = report_accepted.size();
    wait_cycles(int'(start + 6 - cycle));

    slot_command_ok(slot, CMD_READ_SLOT);
    if (report_accepted.size() < report_base + 4 || write_accepted_at <= report_accepted[report_base + 3])
      fail($sformatf("bank %0d sub-bank %0d: the slot read was not taken after the cancel", bank, sub_bank));
    for (int i = 0; i < 4; i++) begin
      read_ok(16'(ADDR_POS_FL + 4 * i), value);
      data_register[i] = value;
      data_known[i] = 1'b1;
      if (value !== ((i == 0) ? model.filled_long[slot] : (i == 1) ? model.filled_short[slot] :
                     (i == 2) ? model.working_buy[slot] : model.working_sell[slot]))
        fail($sformatf("bank %0d sub-bank %0d: the slot read shows field %0d as %08h, without the cancel before it",
                       bank, sub_bank, i, value));
    end
    wait_quiet(4);
  endtask

  // The sub-banks take cases in turn for more than two wraps of the 12-bit arrival stamps, and every bank has a slot
  // read behind a backlog now and then.
  task automatic arrival_order();
    longint start;
    int report_base;
    bit taken [longint];

    for (int index = 0; index < 16; index++) begin
      setup_slot(slot_of(ARRIVAL_ROW, index >> 3, index & 7), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 1 << 19, 1 << 19);
      setup_slot(slot_of(ARRIVAL_ROW + 1, index >> 3, index & 7), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 1 << 19,
                 1 << 19);
    end
    wait_quiet(4);

    arrival_reports.delete();
    arrival_legs.delete();
    report_base = report_accepted.size();
    start = cycle + 8;
    for (int round = 0; round < ARRIVAL_ROUNDS; round++)
      for (int index = 0; index < 16; index++) begin
        while (cycle + 4 < start)
          @(negedge clk);
        arrival_case(index & 7, index >> 3, start);
        start += 4 + $urandom_range(1);
        if (index == 15 && round % 16 == 15) begin
          wait_quiet(4);
          for (int bank = 0; bank < NUM_BANKS; bank++)
            read_behind_backlog(bank, (round / 16) % 2);
          start = cycle + 8;
        end
      end
    wait_quiet(4);

    foreach (arrival_legs[tag])
      if (!accepted_at.exists(tag) || accepted_at[tag] != arrival_legs[tag])
        fail($sformatf("arrival case leg %06h was not taken at cycle %0d", tag, arrival_legs[tag]));
    for (int i = report_base; i < report_accepted.size(); i++)
      taken[report_accepted[i]] = 1'b1;
    foreach (arrival_reports[i])
      if (!taken.exists(arrival_reports[i]))
        fail($sformatf("arrival case report %0d was not taken at cycle %0d", i, arrival_reports[i]));
    for (int index = 0; index < 16; index++)
      check_slot(slot_of(ARRIVAL_ROW, index >> 3, index & 7));
  endtask

  // EVERY BIT OF THE REPORT BROADCAST
  // Each bank takes a one-hot and a one-cold quantity for every bit, on rows 0xaa and 0x55 of opposite sub-banks,
  // with the side and the kind taking both values. Both slots then take reports that saturate their fields, first
  // with the sub-banks taking turns, so that each report issues two cycles after the last one on its row, and then
  // back to back, so that it takes its operands from the one just ahead.
  task automatic report_bits();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int slots [2];
      slots = '{slot_of(8'haa, 0, bank), slot_of(8'h55, 1, bank)};
      foreach (slots[i])
        setup_slot(slots[i], LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 32'h0800_0000, 32'h0800_0000);
      for (int index = 0; index < 20; index++)
        for (int cold = 0; cold < 2; cold++)
          send_report(report(slots[(index + cold) % 2], (index % 2 == 0) ? EXE_FILL : EXE_CANCEL,
                             1'((index >> 1) + cold), (cold == 0) ? 20'(1 << index) : ~20'(1 << index)));
      wait_quiet(8);
      foreach (slots[i])
        check_slot(slots[i]);

      for (int spacing = 2; spacing >= 1; spacing--) begin
        foreach (slots[i])
          load_positions(slots[i], 32'hffff_fff8, 32'hffff_fff8, 10, 10);
        for (int i = 0; i < 12; i++)
          send_report(saturating_report(slots[(spacing == 2) ? i % 2 : i / 6], (spacing == 2) ? i / 2 : i % 6));
        wait_quiet(8);
      end
    end
  endtask

  // Cancel and fill buy, and cancel and fill sell, on working 10 and filled 8 below the top: all but the first
  // saturate a field.
  function automatic logic [95:0] saturating_report(input int slot, input int step);
    case (step)
      0, 1:    return report(slot, EXE_CANCEL, SIDE_BUY, 6);
      2, 3:    return report(slot, EXE_FILL, SIDE_BUY, 5);
      4:       return report(slot, EXE_CANCEL, SIDE_SELL, 12);
      default: return report(slot, EXE_FILL, SIDE_SELL, 20);
    endcase
  endfunction

  // FULL REPORT QUEUES
  // Both lanes keep one sub-bank busy while eight cancels arrive on one slot, so that its report queue fills and then
  // drains with nothing behind it, and legs at the room of each side must then see every cancel. A ninth report,
  // stored behind a short backlog, moves the start of the queue by one entry, so that eight rounds start the full
  // queue at every entry.
  localparam int FULL_QUEUE_ROW = 8'h94;       // the cancels' slot, then the slot of the backlog

  task automatic full_report_queue(input int bank, input int sub_bank);
    int slot, backlog;
    longint start;

    slot = slot_of(FULL_QUEUE_ROW, sub_bank, bank);
    backlog = slot_of(FULL_QUEUE_ROW + 1, sub_bank, bank);
    for (int round = 0; round < QUEUE_DEPTH; round++) begin
      start = cycle + 4;
      for (int step = 0; step < 8; step++)
        for (int lane = 0; lane < 2; lane++)
          send_order(lane, single_order(lane, backlog, 1'($urandom), 1), start + step);
      for (int step = 0; step < 8; step++)
        send_report(report(slot, EXE_CANCEL, 1'($urandom), 20'($urandom_range(1, 3))), start + 7 + step);
      wait_quiet(4);
      probe_slot(round % 2, slot);
      wait_quiet(4);
      start = cycle + 4;
      for (int lane = 0; lane < 2; lane++)
        send_order(lane, single_order(lane, backlog, 1'($urandom), 1), start);
      send_report(report(slot, EXE_CANCEL, 1'($urandom), 1), start + 1);
      wait_quiet(4);
    end
  endtask

  // EXECUTION REPORTS
  task automatic clear_alarm(input logic [2:0] bits);
    write_ok(ADDR_ALARM, {29'd0, bits});
    model.alarm &= ~bits;
  endtask

  task automatic test_reports();
    int plain, long_top, short_top, checked;
    logic [95:0] data;
    int reserved_bits [9] = '{12, 15, 36, 47, 50, 53, 63, 64, 95};

    plain = slot_of(6, 0, 0);
    long_top = slot_of(6, 1, 7);
    short_top = slot_of(6, 0, 3);
    checked = slot_of(8, 0, 3);
    setup_slot(plain, LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 1000, 0, 500, 300);
    setup_slot(long_top, LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 32'hffff_fff0, 0, 100, 0);
    setup_slot(short_top, LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 32'hffff_ffff, 0, 10);
    setup_slot(checked, 100, 100, 100);
    set_kill(1'b0);

    // fills and cancels on both sides
    send_report(report(plain, EXE_FILL, SIDE_BUY, 200));
    send_report(report(plain, EXE_CANCEL, SIDE_SELL, 100));
    send_report(report(plain, EXE_FILL, SIDE_SELL, 50));
    wait_quiet();
    check_slot(plain);
    check_status();

    // working below zero
    send_report(report(plain, EXE_CANCEL, SIDE_BUY, 400));
    wait_quiet();
    check_slot(plain);
    check_status();
    clear_alarm(3'b001);
    check_status();

    // filled above 2^32 - 1, and working sell below zero
    send_report(report(long_top, EXE_FILL, SIDE_BUY, 50));
    wait_quiet(40);
    send_report(report(short_top, EXE_FILL, SIDE_SELL, 5));
    wait_quiet(40);
    send_report(report(short_top, EXE_CANCEL, SIDE_SELL, 20));
    wait_quiet();
    load_positions(long_top, 32'hffff_fff0, 0, 5, 0);
    send_report(report(long_top, EXE_FILL, SIDE_BUY, 20));
    wait_quiet();
    check_slot(long_top);
    check_slot(short_top);
    check_counters();
    check_status();

    // malformed reports are dropped
    data = report(plain, 2'd0, SIDE_BUY, 7);
    send_report(data);
    data = report(plain, 2'd3, SIDE_BUY, 7);
    send_report(data);
    data = report(plain, EXE_FILL, SIDE_BUY, 0);
    send_report(data);
    foreach (reserved_bits[i]) begin
      data = report(plain, EXE_FILL, SIDE_BUY, 7);
      data[reserved_bits[i]] = 1'b1;
      send_report(data);
    end
    wait_quiet();
    check_slot(plain);
    check_counters();
    check_status();
    clear_alarm(3'b111);
    check_status();

    // every sub-bank
    for (int index = 0; index < 16; index++)
      setup_slot(slot_of(7, index >> 3, index & 7), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 1000, 1000);
    for (int i = 0; i < 48; i++) begin
      int index;
      index = $urandom_range(15);
      send_report(report(slot_of(7, index >> 3, index & 7), ($urandom_range(2) == 0) ? EXE_CANCEL : EXE_FILL,
                         1'($urandom), 20'($urandom_range(1, 40))));
    end
    wait_quiet();
    for (int index = 0; index < 16; index++)
      check_slot(slot_of(7, index >> 3, index & 7));

    // a fill changes what later legs see
    isolated(0, single_order(0, checked, SIDE_BUY, 60));
    send_report(report(checked, EXE_FILL, SIDE_BUY, 60));
    wait_quiet();
    isolated(1, single_order(1, checked, SIDE_SELL, 100));
    isolated(0, single_order(0, checked, SIDE_BUY, 50));
    isolated(0, single_order(0, checked, SIDE_BUY, 40));
    send_report(report(checked, EXE_CANCEL, SIDE_SELL, 100));
    wait_quiet();
    isolated(1, single_order(1, checked, SIDE_SELL, 61));
    isolated(1, single_order(1, checked, SIDE_SELL, 60));
    check_slot(checked);
    check_counters();
    check_status();

    report_bits();
    arrival_order();
    for (int index = 0; index < 16; index++) begin
      for (int row = 0; row < 2; row++)
        setup_slot(slot_of(FULL_QUEUE_ROW + row, index >> 3, index & 7), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 1 << 19,
                   1 << 19);
    end
    for (int index = 0; index < 16; index++)
      full_report_queue(index & 7, index >> 3);
    check_counters();
    check_status();
  endtask

  // AXI SLAVE
  task automatic expect_slave_error(input logic [15:0] addr);
    logic [1:0] response;
    logic [31:0] data;
    axi_read(addr, data, response);
    if (response !== 2'b10 || data !== 32'd0)
      fail($sformatf("read of unmapped %04h gave %08h with %b, expected 0 with SLVERR", addr, data, response));
    axi_write(addr, 32'hdead_beef, response);
    if (response !== 2'b10)
      fail($sformatf("write to unmapped %04h answered %b, expected SLVERR", addr, response));
  endtask

  // Positions after the last k of the alternating fills (buy 1, sell 2) were applied to a starting state.
  function automatic bit fills_explain(input logic [31:0] value [8], input logic [31:0] start [4], input int total,
                                       input bit suffix, output int count);
    for (int k = 0; k <= total; k++) begin
      int buys, sells;
      if (suffix) begin
        buys = 0;
        for (int i = total - k; i < total; i++)
          if (i % 2 == 0)
            buys++;
      end else begin
        buys = (k + 1) / 2;
      end
      sells = k - buys;
      if (value[0] == start[0] + buys && value[2] == start[2] - buys &&
          value[1] == start[1] + 2 * sells && value[3] == start[3] - 2 * sells) begin
        count = k;
        return 1'b1;
      end
    end
    count = -1;
    return 1'b0;
  endfunction

  function automatic int bit_row(input int index);
    return (index == 0) ? 0 : 1 << (index - 1);
  endfunction

  // RESPONSES WAITING ACROSS AN AXI RESET
  // A write response and read data wait with BREADY and RREADY low while axi_rst_n is held low for its minimum
  // length. Both valids must be low from the cycle after E, the first axi_clk edge that samples the pin low.
  task automatic responses_in_axi_reset();
    logic [1:0] response;
    logic [31:0] data;

    // the last read of the AXI test completes its handshake at the edge before this point
    axi_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_write(ADDR_POS_FL, 32'h0123_4567, response);
    write_waiting = 1'b1;
    axi_read(ADDR_POS_FS, data, response);
    read_waiting = 1'b1;
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
      fail("write response and read data are not both waiting before the AXI reset");

    axi_drive_point();
    axi_rst_n = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
    // no response survives the release either
    for (int edge_index = 0; edge_index < AXI_RESET_MIN / 2 + 4; edge_index++) begin
      if (edge_index == AXI_RESET_MIN / 2)
        axi_rst_n = 1'b1;
      axi_drive_point();
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("BVALID %b and RVALID %b in the cycle after axi_clk edge %s of an AXI reset", s_axi_bvalid,
                       s_axi_rvalid, (edge_index < AXI_RESET_MIN / 2) ? $sformatf("E+%0d", edge_index) :
                       $sformatf("F+%0d", edge_index - AXI_RESET_MIN / 2)));
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    check_status();
    expect_register(ADDR_POS_FL, 32'd0);
    write_ok(ADDR_POS_FS, 32'h89ab_cdef);
    expect_register(ADDR_POS_FS, 32'h89ab_cdef);
    check_slot(traffic_slot(0));
  endtask

  task automatic test_axi();
    int parity_slot, raw_slot, idle_slot, limit_slot, atomic_slot;
    logic [31:0] value [8];
    logic [31:0] start_state [4];
    logic [63:0] word;
    logic [1:0] response;
    logic [31:0] data;
    logic [127:0] desc;
    int among, count;
    logic [15:0] unmapped [8] = '{16'h000c, 16'h0014, 16'h001c, 16'h0060, 16'h0100, 16'hfffc, 16'h0001, 16'h0022};
    logic [2:0] unknown [4] = '{3'd0, 3'd5, 3'd6, 3'd7};

    // reset values
    expect_register(ADDR_CONTROL, 32'd1, 32'h1);
    expect_register(ADDR_STATUS, 32'd0, 32'h7);
    expect_register(ADDR_ALARM, 32'd0, 32'h7);
    for (int i = 0; i < 8; i++)
      expect_register(16'(ADDR_POS_FL + 4 * i), 32'd0);
    check_counters();
    check_status();

    // byte strobes
    write_ok(ADDR_POS_FL, 32'h1122_3344);
    axi_write(ADDR_POS_FL, 32'haabb_ccdd, response, 4'b0101);
    axi_write(ADDR_POS_FS, 32'h5566_7788, response, 4'b1010);
    expect_register(ADDR_POS_FL, 32'h11bb_33dd);
    expect_register(ADDR_POS_FS, 32'h5500_7700);
    data_register[0] = 32'h11bb_33dd;
    data_register[1] = 32'h5500_7700;

    // responses held while the master is not ready
    s_axi_bready = 1'b0;
    axi_write(ADDR_POS_WB, 32'h0000_5a5a, response);
    write_waiting = 1'b1;
    repeat (3) begin
      axi_sample_point();
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
        fail("write response not held while BREADY is low");
    end
    axi_drive_point();
    s_axi_bready = 1'b1;
    axi_sample_point();
    axi_drive_point();
    if (s_axi_bvalid !== 1'b0)
      fail("write response still valid after its handshake");
    write_waiting = 1'b0;
    data_register[2] = 32'h0000_5a5a;

    s_axi_rready = 1'b0;
    axi_read(ADDR_POS_WB, data, response);
    read_waiting = 1'b1;
    repeat (3) begin
      axi_sample_point();
      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h0000_5a5a || s_axi_rresp !== 2'b00)
        fail("read data not held while RREADY is low");
    end
    axi_drive_point();
    s_axi_rready = 1'b1;
    axi_sample_point();
    axi_drive_point();
    if (s_axi_rvalid !== 1'b0)
      fail("read data still valid after its handshake");
    read_waiting = 1'b0;

    // read-only and unmapped addresses
    axi_write(ADDR_STATUS, 32'hffff_ffff, response);
    if (response !== 2'b00)
      fail($sformatf("write to STATUS answered %b, expected OKAY", response));
    expect_register(ADDR_STATUS, 32'd0, 32'h7);
    axi_write(ADDR_COUNTER, 32'h0000_1234, response);
    if (response !== 2'b00)
      fail($sformatf("write to a counter answered %b, expected OKAY", response));
    check_counters();
    foreach (unmapped[i])
      expect_slave_error(unmapped[i]);

    // unused bits read as zero
    for (int i = 4; i < 8; i++)
      write_ok(16'(ADDR_POS_FL + 4 * i), 32'hffff_ffff);
    expect_register(ADDR_LIMIT_LONG, 32'h000f_ffff);
    expect_register(ADDR_LIMIT_SHORT, 32'h000f_ffff);
    expect_register(ADDR_LIMIT_NET, 32'h000f_ffff);
    expect_register(ADDR_LIMIT_CHECK, 32'h0000_000f);
    for (int i = 4; i < 7; i++)
      data_register[i] = 32'h000f_ffff;
    data_register[7] = 32'h0000_000f;
    write_ok(ADDR_CONTROL, 32'hffff_fffe);
    expect_register(ADDR_CONTROL, 32'h0000_0000);
    write_ok(ADDR_CONTROL, 32'h0000_0001);

    // limits and positions in every sub-bank
    for (int index = 0; index < 16; index++) begin
      int slot;
      slot = slot_of(9, index >> 3, index & 7);
      setup_slot(slot, 20'($urandom), 20'($urandom), 20'($urandom), $urandom, $urandom, $urandom, $urandom);
    end
    for (int index = 0; index < 16; index++)
      check_slot(slot_of(9, index >> 3, index & 7));

    // unknown slot commands do nothing
    idle_slot = slot_of(9, 0, 0);
    set_register(ADDR_POS_FL, 32'h0bad_0bad);
    set_register(ADDR_LIMIT_LONG, 32'h0000_0bad);
    foreach (unknown[i]) begin
      slot_command(idle_slot, unknown[i], response);
      if (response !== 2'b10)
        fail($sformatf("slot command %0d answered %b, expected SLVERR", unknown[i], response));
    end
    check_slot(idle_slot);
    slot_command_ok(idle_slot, CMD_READ_SLOT);
    expect_register(ADDR_SLOT_CMD, {13'd0, CMD_READ_SLOT, 4'd0, 12'(idle_slot)});

    // a limit word with bad parity fails every leg that reads it
    parity_slot = slot_of(10, 0, 6);
    raw_slot = slot_of(10, 1, 6);
    word[59:0] = {20'd100, 20'd100, 20'd101};
    word[63:60] = {3'b000, !(^word[59:0])};
    load_limit_raw(parity_slot, word);
    word[63:60] = {3'b101, ^word[59:0]};
    load_limit_raw(raw_slot, word);
    load_positions(parity_slot, 0, 0, 0, 0);
    load_positions(raw_slot, 0, 0, 0, 0);
    check_slot(parity_slot);
    check_slot(raw_slot);
    set_kill(1'b0);

    desc = single_order(0, parity_slot, SIDE_BUY, 10);
    isolated(0, desc);
    expect_decision(desc, 1'b0, 1'b0, REASON_PARITY);
    check_status();
    desc = single_order(1, raw_slot, SIDE_BUY, 10);
    isolated(1, desc);
    expect_decision(desc, 1'b1, 1'b0, REASON_NONE);
    desc = spread_order(1, raw_slot, parity_slot, SIDE_BUY, 10);
    isolated(1, desc);
    expect_decision(desc, 1'b0, 1'b1, REASON_PARITY);
    desc = spread_order(0, parity_slot, raw_slot, SIDE_SELL, 5);
    isolated(0, desc);
    expect_decision(desc, 1'b0, 1'b0, REASON_PARITY);
    check_slot(raw_slot);
    check_slot(parity_slot);
    check_counters();
    check_status();
    clear_alarm(3'b010);
    load_limits(parity_slot, 100, 100, 101);
    isolated(0, single_order(0, parity_slot, SIDE_BUY, 10));
    check_status();

    // a limit load applies to legs accepted after its response
    limit_slot = slot_of(11, 0, 1);
    setup_slot(limit_slot, 50, 50, 50);
    isolated(0, single_order(0, limit_slot, SIDE_BUY, 40));
    isolated(1, single_order(1, limit_slot, SIDE_BUY, 40));
    load_limits(limit_slot, 100, 50, 100);
    isolated(1, single_order(1, limit_slot, SIDE_BUY, 40));
    check_slot(limit_slot);

    // every row bit of both memories in every sub-bank
    // Row 0 and the rows with one bit set are loaded in ascending order, each with its own long limit, filled long and
    // working buy, so that a stuck address bit of either memory leaves some row reading another row's words. A buy one
    // above the row's room must fail and a buy of the room must pass.
    for (int index = 0; index <= ROW_W; index++)
      for (int unit = 0; unit < 16; unit++)
        setup_slot(slot_of(bit_row(index), unit >> 3, unit & 7), 20'(40000 + 3000 * index), LIMIT_MAX, LIMIT_MAX,
                   32'(1000 * (index + 1)), 0, 32'(700 * (index + 1)), 0);
    for (int index = 0; index <= ROW_W; index++)
      for (int unit = 0; unit < 16; unit++) begin
        int slot, room;
        slot = slot_of(bit_row(index), unit >> 3, unit & 7);
        room = 40000 + 3000 * index - 1700 * (index + 1);
        send_order(unit % 2, single_order(unit % 2, slot, SIDE_BUY, 32'(room + 1)));
        send_order(unit % 2, single_order(unit % 2, slot, SIDE_BUY, 32'(room)));
      end
    wait_quiet();

    // busy while a command is in flight
    fork
      slot_command_ok(limit_slot, CMD_READ_SLOT);
      begin
        wait (write_waiting);
        axi_read(ADDR_STATUS, data, response);
      end
    join
    if (!(read_accepted_at > write_accepted_at && read_accepted_at + 2 <= write_response_at))
      fail("STATUS read did not fall inside the slot command");
    else if (data[2] !== 1'b1)
      fail($sformatf("STATUS %08h during a slot command, busy expected", data));
    expect_register(ADDR_STATUS, 32'd0, 32'h4);

    // position load and slot read against fills on the slot
    atomic_slot = slot_of(12, 1, 4);
    setup_slot(atomic_slot, LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 0, 0, 100000, 100000);
    among = 0;
    for (int trial = 0; trial < 6; trial++) begin
      start_state = '{32'(500000 + 1000 * trial), 32'd600000, 32'd200000, 32'd300000};
      for (int i = 0; i < 4; i++)
        set_register(16'(ADDR_POS_FL + 4 * i), start_state[i]);
      for (int i = 0; i < 40; i++)
        send_report(report(atomic_slot, EXE_FILL, 1'(i % 2), 20'(1 + i % 2)));
      wait_cycles(4 + 3 * trial);
      slot_command_ok(atomic_slot, CMD_LOAD_POSITIONS);
      wait_quiet();
      read_slot(atomic_slot, value);
      if (!fills_explain(value, start_state, 40, 1'b1, count))
        fail($sformatf("torn position load: %08h %08h %08h %08h", value[0], value[1], value[2], value[3]));
      else if (count > 0 && count < 40)
        among++;
      model.load_positions(atomic_slot, value[0], value[1], value[2], value[3]);

      for (int i = 0; i < 4; i++)
        start_state[i] = value[i];
      for (int i = 0; i < 40; i++)
        send_report(report(atomic_slot, EXE_FILL, 1'(i % 2), 20'(1 + i % 2)));
      wait_cycles(2 + 3 * trial);
      read_slot(atomic_slot, value);
      if (!fills_explain(value, start_state, 40, 1'b0, count))
        fail($sformatf("torn slot read: %08h %08h %08h %08h", value[0], value[1], value[2], value[3]));
      else if (count > 0 && count < 40)
        among++;
      wait_quiet();
    end
    if (among < 4)
      fail($sformatf("only %0d of 12 loads and reads fell among the fills", among));
    check_slot(atomic_slot);

    // kill switch against a stream of orders, and counter reads against their updates
    load_traffic_slots(1'b1);
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 6; i++) begin
      longint low, high;
      axi_read(ADDR_COUNTER, data, response);
      low = counter0_at.exists(read_accepted_at - 2) ? counter0_at[read_accepted_at - 2] : 0;
      high = counter0_at[read_response_at - 1];
      if (response !== 2'b00 || data < low || data > high)
        fail($sformatf("counter 0 read %0d with %b, counts in the read window were %0d to %0d", data, response, low,
                       high));
      wait_cycles($urandom_range(8));
    end

    open_kill_window();
    axi_write(ADDR_CONTROL, 32'd1, response);
    if (response !== 2'b00)
      fail("kill write failed");
    wait_cycles(1);
    model.kill = 1'b1;
    kill_free = 1'b0;
    wait_cycles(40);
    if (sts_kill !== 1'b1)
      fail("sts_kill low after the kill write");

    // Kill is cleared with no order in flight, since a KILLED order in the free window cannot be predicted the
    // other way round.
    stop_traffic();
    wait_quiet();
    load_traffic_slots(1'b0);
    set_kill(1'b0);
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(40);
    if (sts_kill !== 1'b0)
      fail("sts_kill high after the kill was cleared");
    stop_traffic();
    wait_quiet();
    for (int index = 0; index < 16; index++)
      check_slot(traffic_slot(index));
    check_counters();
    check_status();
    responses_in_axi_reset();
  endtask

  // RESETS IN TRAFFIC
  // Waits for a lane and the report port to take a transfer after a reset, then holds reports back until every
  // traffic slot is loaded again, because a fill racing a position load has no defined order.
  task automatic resume_after_core_reset(input longint released);
    int waited;
    waited = 0;
    while ((last_order_accept <= released || last_report_accept <= released) && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 64)
      fail("ports did not take transfers after the reset ended");
    reports_paused = 1'b1;
    wait_cycles(24);
    load_traffic_slots(1'b0);
    set_kill(1'b0);
    reports_paused = 1'b0;
  endtask

  task automatic test_resets_traffic();
    logic [1:0] response;
    longint released;

    load_traffic_slots(1'b1);
    set_kill(1'b0);
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles(150);

    // core reset alone, longer than its minimum, with a slot command offered while it lasts
    fork
      pulse_reset(1'b1, 1'b0, 3 * CORE_RESET_MIN);
      begin
        wait_cycles(10);
        expect_register(ADDR_STATUS, 32'h1, 32'h1);
        write_ok(ADDR_CONTROL, 32'h0);
        expect_register(ADDR_CONTROL, 32'h1);
        slot_command_ok(traffic_slot(0), CMD_READ_SLOT);
      end
    join
    released = cycle;
    if (!core_reset_seen)
      fail("the core reset was not seen");
    resume_after_core_reset(released);
    expect_register(ADDR_STATUS, 32'h0, 32'h1);
    wait_cycles(150);

    // AXI reset alone, cutting a slot command
    fork
      begin
        slot_command(traffic_slot(1), CMD_READ_SLOT, response);
        if (write_answered)
          fail("slot command answered across an AXI reset");
      end
      begin
        wait_cycles(3);
        open_kill_window();
        pulse_reset(1'b0, 1'b1, 2 * AXI_RESET_MIN);
      end
    join
    expect_register(ADDR_CONTROL, 32'h1, 32'h1);
    expect_register(ADDR_ALARM, 32'h0, 32'h7);
    expect_register(ADDR_POS_FL, 32'h0);
    wait_cycles(16);
    kill_free = 1'b0;
    wait_cycles(40);
    reports_paused = 1'b1;
    wait_cycles(24);
    load_traffic_slots(1'b0);
    set_kill(1'b0);
    reports_paused = 1'b0;
    wait_cycles(150);

    // both at their minimum lengths
    pulse_reset(1'b1, 1'b1, CORE_RESET_MIN);
    released = cycle;
    expect_register(ADDR_CONTROL, 32'h1, 32'h1);
    resume_after_core_reset(released);
    wait_cycles(150);

    stop_traffic();
    wait_quiet();
    for (int index = 0; index < 16; index++)
      check_slot(traffic_slot(index));
    check_counters();
    check_status();

    // core resets while legs wait in the lane queues of one sub-bank, at three points of the backlog
    for (int offset = 0; offset < 3; offset++)
      reset_with_waiting_legs(offset % NUM_BANKS, offset % 2, 3 + 2 * offset);
    check_counters();
    check_status();
  endtask

  // CORE RESET WITH LEGS WAITING
  // Both lanes send small legs into one sub-bank every cycle, so that its lane queues back up, and the core reset
  // comes while legs wait there. The reset clears the queues: a waiting leg that outlived it would issue again after
  // it, its decision leaving with no order outstanding, its reservation landing after the positions are loaded
  // again, or the queue holding the next legs behind it. After the reset the positions are loaded and kill is
  // cleared, the lanes send into the same sub-bank again, every leg must be decided as the model decides it, and
  // the slots must read back as the model holds them.
  task automatic reset_with_waiting_legs(input int bank, input int sub_bank, input int offset);
    longint start;

    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 2; index++)
        setup_slot(busy_slot(bank, sub_bank, lane, index), LIMIT_MAX, LIMIT_MAX, LIMIT_MAX);
    start = cycle + 8;
    for (int step = 0; step < 24; step++)
      for (int lane = 0; lane < 2; lane++)
        send_order(lane, busy_order(bank, sub_bank, lane), start + step);
    // The lanes go on sending until the reset reaches the ports, and what they still hold is dropped as it ends.
    wait_cycles(int'(start + offset - cycle));
    core_reset_seen = 1'b0;
    pulse_reset(1'b1, 1'b0, CORE_RESET_MIN);
    stop_traffic();
    if (!core_reset_seen)
      fail("the core reset was not seen");

    // The positions are loaded after every waiting leg would have had time to issue again.
    wait_cycles(32);
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 2; index++)
        load_positions(busy_slot(bank, sub_bank, lane, index), 0, 0, 0, 0);
    set_kill(1'b0);
    start = cycle + 8;
    for (int step = 0; step < 24; step++)
      for (int lane = 0; lane < 2; lane++)
        send_order(lane, busy_order(bank, sub_bank, lane), start + step);
    wait_quiet();
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 2; index++)
        check_slot(busy_slot(bank, sub_bank, lane, index));
  endtask

  // RESETS ACROSS CLOCK DOMAIN TRANSFERS
  // Each kind of reset, at its minimum length, is asserted from three cycles before a slot command or counter read
  // is offered until a few cycles past it. A negative offset holds the reset at offset 1 and delays the offer by
  // that many cycles instead, so that the first clk edge of the reset falls on an axi_clk edge and the offer lands
  // just after it. Traffic runs with the kill switch set, so orders end at decode and reports keep the banks busy on
  // slots whose positions are not checked.
  localparam string RESET_KIND [3] = '{"core", "AXI", "both"};

  int errors_seen = 0;

  function automatic void report_iteration(input int kind, input int offset);
    int total;
    total = errors + monitor_errors;
    if (total != errors_seen)
      $display("  errors above came from the %s reset at offset %0d", RESET_KIND[kind], offset);
    errors_seen = total;
  endfunction

  task automatic cut_by_reset(input int kind, input int offset);
    wait_cycles(offset);
    @(negedge clk);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      axi_rst_n = 1'b0;
    stop_traffic();
    wait_cycles(kind == 1 ? AXI_RESET_MIN : CORE_RESET_MIN);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic random_start();
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_cycles($urandom_range(24));
  endtask

  task automatic test_resets_command();
    int command_slot, length;
    logic [31:0] value [8];
    logic [19:0] old_limits [3];
    logic [19:0] new_limits [3];
    logic [31:0] positions [4];
    logic [1:0] response, cut_response;
    bit cut_answered, old_seen, new_seen;
    longint drive;

    command_slot = slot_of(8'h60, 1, 5);
    load_traffic_slots(1'b1);
    setup_slot(command_slot, 1, 2, 3, 1, 2, 3, 4);
    old_limits = '{20'd1, 20'd2, 20'd3};

    axi_sample_point();
    drive = cycle + 1;
    slot_command_ok(command_slot, CMD_LOAD_LIMITS);
    length = int'(write_response_at - drive);
    $display("slot command takes %0d clk cycles from AWVALID to the response", length);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset <= length + 2; offset++) begin
        random_start();
        foreach (new_limits[i])
          new_limits[i] = 20'($urandom);
        foreach (positions[i])
          positions[i] = $urandom | 32'h1;
        set_register(ADDR_LIMIT_LONG, {12'd0, new_limits[0]});
        set_register(ADDR_LIMIT_SHORT, {12'd0, new_limits[1]});
        set_register(ADDR_LIMIT_NET, {12'd0, new_limits[2]});
        for (int i = 0; i < 4; i++)
          set_register(16'(ADDR_POS_FL + 4 * i), positions[i]);

        axi_sample_point();
        fork
          begin
            wait_cycles(offset < 0 ? -offset : 0);
            slot_command(command_slot, CMD_LOAD_LIMITS, cut_response);
            cut_answered = write_answered;
          end
          cut_by_reset(kind, offset < 0 ? 1 : offset);
        join

        // the access in the first cycle after the reset
        slot_command(command_slot, CMD_LOAD_POSITIONS, response);
        if (response !== 2'b00 || !write_answered)
          fail($sformatf("%s reset at offset %0d: position load after the reset answered %b", RESET_KIND[kind],
                         offset, response));
        if (kind != 0)
          positions = '{0, 0, 0, 0};

        if (kind == 0 && !cut_answered)
          fail($sformatf("core reset at offset %0d: the cut command got no response", offset));
        if (cut_answered && cut_response !== 2'b00 && !(kind == 0 && cut_response === 2'b10))
          fail($sformatf("%s reset at offset %0d: the cut command answered %b", RESET_KIND[kind], offset,
                         cut_response));

        read_slot(command_slot, value);
        for (int i = 0; i < 4; i++)
          if (value[i] !== positions[i])
            fail($sformatf("%s reset at offset %0d: position field %0d reads %08h, the load after the reset wrote %08h",
                           RESET_KIND[kind], offset, i, value[i], positions[i]));
        old_seen = value[4] == old_limits[0] && value[5] == old_limits[1] && value[6] == old_limits[2];
        new_seen = value[4] == new_limits[0] && value[5] == new_limits[1] && value[6] == new_limits[2];
        if (cut_answered && cut_response === 2'b00 ? !new_seen : !(old_seen || new_seen))
          fail($sformatf("%s reset at offset %0d: limits %05h %05h %05h after the cut load", RESET_KIND[kind], offset,
                         value[4], value[5], value[6]));
        if (value[7] !== {31'd0, ^{value[6][19:0], value[5][19:0], value[4][19:0]}})
          fail($sformatf("%s reset at offset %0d: check bits %h", RESET_KIND[kind], offset, value[7]));
        for (int i = 0; i < 3; i++)
          old_limits[i] = value[4 + i][19:0];
        model.load_positions(command_slot, positions[0], positions[1], positions[2], positions[3]);
        model.load_limits(command_slot, old_limits[0], old_limits[1], old_limits[2]);
        wait_quiet();
        report_iteration(kind, offset);
      end
    end
    check_counters();
  endtask

  task automatic test_resets_counter();
    int length, which;
    logic [31:0] data;
    logic [1:0] response;
    int unsigned count_before;
    longint drive;
    bit cut_answered;

    load_traffic_slots(1'b1);

    axi_sample_point();
    drive = cycle + 1;
    read_ok(ADDR_COUNTER, data);
    length = int'(read_response_at - drive);
    $display("counter read takes %0d clk cycles from ARVALID to the data", length);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -3; offset <= length + 2; offset++) begin
        which = (offset % 2 == 0) ? 0 : 4;
        random_start();
        count_before = model.counter[which];

        axi_sample_point();
        fork
          begin
            wait_cycles(offset < 0 ? -offset : 0);
            axi_read(16'(ADDR_COUNTER + 4 * which), data, response);
            cut_answered = read_answered;
          end
          cut_by_reset(kind, offset < 0 ? 1 : offset);
        join

        // the access in the first cycle after the reset
        begin
          logic [31:0] after;
          logic [1:0] after_response;
          axi_read(16'(ADDR_COUNTER + 4 * which), after, after_response);
          if (after_response !== 2'b00 || after !== model.counter[which])
            fail($sformatf("%s reset at offset %0d: counter %0d reads %0d with %b after the reset, expected %0d",
                           RESET_KIND[kind], offset, which, after, after_response, model.counter[which]));
        end

        if (kind == 0 && !cut_answered)
          fail($sformatf("core reset at offset %0d: the cut counter read got no response", offset));
        if (cut_answered && !(response === 2'b00 && data <= count_before + 64) &&
            !(kind == 0 && response === 2'b10 && data === 32'd0))
          fail($sformatf("%s reset at offset %0d: the cut counter read gave %0d with %b", RESET_KIND[kind], offset,
                         data, response));
        wait_quiet();
        report_iteration(kind, offset);
      end
    end
  endtask

  // CASE FILES
  // Each file is replayed one record at a time from a fresh reset.
  task automatic test_cases();
    string files [2] = '{"tests/cases/directed.hex", "tests/cases/random_traffic.hex"};
    logic [255:0] records [0:4095];
    logic [31:0] value [8];
    int replayed;

    foreach (files[file_index]) begin
      foreach (records[i])
        records[i] = '0;
      $readmemh(files[file_index], records);
      if (records[0][255:252] == 4'h0) begin
        fail($sformatf("%s holds no records", files[file_index]));
        continue;
      end
      if (file_index > 0) begin
        pulse_reset(1'b1, 1'b1, CORE_RESET_MIN);
        wait_cycles(8);
      end

      replayed = 0;
      foreach (records[i]) begin
        logic [255:0] record;
        logic [3:0] op;
        int slot, lane;
        logic [63:0] aux;
        logic [127:0] payload;

        record = records[i];
        op = record[255:252];
        lane = int'(record[248]);
        slot = int'(record[235:224]);
        aux = record[223:160];
        payload = record[127:0];
        if (op == 4'hf)
          break;
        replayed++;

        case (op)
          4'h1: load_limits(slot, aux[19:0], aux[39:20], aux[59:40]);
          4'h2: load_limit_raw(slot, aux);
          4'h3: load_positions(slot, payload[31:0], payload[63:32], payload[95:64], payload[127:96]);
          4'h4: begin
            send_order(lane, payload);
            wait_quiet(2);
            if (last_decision[lane] !== aux[31:0])
              fail($sformatf("%s record %0d: decision %s, the case file expects %s", files[file_index], i,
                             decision_text(last_decision[lane]), decision_text(aux[31:0])));
          end
          4'h5: begin
            send_report(payload[95:0]);
            wait_quiet(16);
          end
          4'h6: begin
            read_slot(slot, value);
            compare_slot(slot, value);
            if (value[0] !== payload[31:0] || value[1] !== payload[63:32] || value[2] !== payload[95:64] ||
                value[3] !== payload[127:96] || value[4] !== {12'd0, aux[19:0]} || value[5] !== {12'd0, aux[39:20]} ||
                value[6] !== {12'd0, aux[59:40]} || value[7][3:0] !== aux[63:60])
              fail($sformatf("%s record %0d: slot %03h does not match the case file", files[file_index], i, slot));
          end
          4'h7: begin
            write_ok(ADDR_CONTROL, payload[31:0]);
            model.kill = payload[0];
          end
          default: fail($sformatf("%s record %0d: unknown operation %h", files[file_index], i, op));
        endcase
      end
      $display("%s: %0d records replayed", files[file_index], replayed);
      check_counters();
    end
  endtask

  // DISPATCH
  task automatic run_test(input string name);
    case (name)
      "workload":        test_workload();
      "same_slot":       test_same_slot();
      "latency":         test_latency();
      "contention":      test_contention();
      "spreads":         test_spreads();
      "reports":         test_reports();
      "axi":             test_axi();
      "resets_traffic":  test_resets_traffic();
      "resets_command":  test_resets_command();
      "resets_counter":  test_resets_counter();
      "cases":           test_cases();
      "stress":          test_stress();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // STRESS
  // Both lanes send to one bank at a time, so its queues back up and every pending entry is taken. Quantities sit
  // at the headroom the reference sees, and limits reach bit 19 so that the checks carry through the upper bits.
  localparam int STRESS_ROWS = 4;
  localparam int STRESS_PHASE_CYCLES = 260;

  int stress_slots [2][NUM_BANKS][$];

  function automatic int stress_qty(input int slot, input logic side);
    longint own_filled, own_working, other_filled, side_limit, net_limit, headroom, net_room;
    longint qty;
    logic [63:0] word;

    word = model.limit_word[slot];
    own_filled = longint'(side == SIDE_BUY ? model.filled_long[slot] : model.filled_short[slot]);
    other_filled = longint'(side == SIDE_BUY ? model.filled_short[slot] : model.filled_long[slot]);
    own_working = longint'(side == SIDE_BUY ? model.working_buy[slot] : model.working_sell[slot]);
    side_limit = longint'(side == SIDE_BUY ? word[19:0] : word[39:20]);
    net_limit = longint'(word[59:40]);
    headroom = side_limit - own_filled - own_working;
    net_room = net_limit - (own_filled - other_filled + own_working);
    if (net_room < headroom && $urandom_range(3) != 0)
      headroom = net_room;

    case ($urandom_range(7))
      0, 1:    qty = headroom;
      2:       qty = headroom + 1;
      3:       qty = headroom - 1;
      4:       qty = headroom - longint'($urandom_range(2, 300));
      5:       qty = headroom + longint'($urandom_range(2, 300));
      6:       qty = longint'($urandom_range(1, 2000));
      default: qty = longint'($urandom_range(1, 1 << 19));
    endcase
    if (qty < 1)
      qty = longint'($urandom_range(1, 64));
    if (qty >= (1 << QTY_W))
      qty = (1 << QTY_W) - 1;
    return int'(qty);
  endfunction

  function automatic int stress_pick(input int lane, input int bank, input int skip, input int sub_bank = -1);
    int choices [$];
    foreach (stress_slots[lane][bank][i]) begin
      int slot;
      slot = stress_slots[lane][bank][i];
      if (slot != skip && stress_free(slot) && (sub_bank < 0 || ((slot >> 3) & 1) == sub_bank))
        choices.push_back(slot);
    end
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  task automatic stress_phase(input int bank, input int cycles);
    repeat (cycles) begin
      if (report_queue.size() == 0 && cycle >= last_report_accept + 3)
        stress_report_held.delete();

      for (int lane = 0; lane < 2; lane++) begin
        int slot_a, slot_b;
        logic side;
        logic [127:0] desc;

        if (order_queue[lane].size() >= 2)
          continue;
        slot_a = stress_pick(lane, bank, -1);
        if (slot_a < 0)
          continue;
        side = 1'($urandom);
        slot_b = -1;
        if ($urandom_range(1) == 0)
          slot_b = stress_pick(lane, ($urandom_range(7) == 0) ? $urandom_range(NUM_BANKS - 1) : bank, slot_a);

        if (slot_b >= 0) begin
          int qty;
          int qty_b;
          qty = stress_qty(slot_a, side);
          qty_b = stress_qty(slot_b, !side);
          if (qty_b < qty || $urandom_range(3) == 0)
            qty = qty_b;
          desc = spread_order(lane, slot_a, slot_b, side, 32'(qty));
        end else begin
          desc = single_order(lane, slot_a, side, 32'(stress_qty(slot_a, side)));
        end
        stress_count(desc, 1);
        send_order(lane, desc);
      end
      @(negedge clk);
    end
  endtask

  // Reports stream into row 0 of lane 0 and row 255 of lane 1 of one sub-bank while both lanes load its other
  // rows, so the report queue backs up behind the legs and its credits run out.
  task automatic report_burst(input int bank, input int sub_bank, input int cycles);
    int report_slots [$];
    for (int lane = 0; lane < 2; lane++)
      report_slots.push_back(stress_slots[lane][bank][sub_bank * STRESS_ROWS]);
    foreach (report_slots[i])
      stress_report_held[report_slots[i]] = 1'b1;

    repeat (cycles) begin
      for (int lane = 0; lane < 2; lane++) begin
        int slot;
        logic [127:0] desc;
        if (order_queue[lane].size() >= 2)
          continue;
        slot = stress_pick(lane, bank, -1, sub_bank);
        if (slot < 0)
          continue;
        desc = single_order(lane, slot, 1'($urandom), 32'($urandom_range(1, 50)));
        stress_count(desc, 1);
        send_order(lane, desc);
      end
      if (report_queue.size() < 2)
        send_report(report(report_slots[$urandom_range(report_slots.size() - 1)],
                           ($urandom_range(1) == 0) ? EXE_FILL : EXE_CANCEL, 1'($urandom), 20'($urandom_range(1, 40))));
      @(negedge clk);
    end
    wait_quiet();
  endtask

  task automatic test_stress();
    int order [$];

    // slots and their state
    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int sub_bank = 0; sub_bank < 2; sub_bank++) begin
          int rows [$];
          rows.push_back(lane == 0 ? 0 : 255);
          rows.push_back(128 + 2 * $urandom_range(62) + lane);
          while (rows.size() < STRESS_ROWS) begin
            int row;
            bit taken;
            row = 2 * $urandom_range(1, 126) + lane;
            taken = 1'b0;
            foreach (rows[i])
              taken |= rows[i] == row;
            if (!taken)
              rows.push_back(row);
          end
          foreach (rows[i])
            stress_slots[lane][bank].push_back(slot_of(rows[i], sub_bank, bank));
        end

    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        foreach (stress_slots[lane][bank][i]) begin
          int slot;
          slot = stress_slots[lane][bank][i];
          if (i % STRESS_ROWS == 0)
            setup_slot(slot, LIMIT_MAX, LIMIT_MAX, LIMIT_MAX, 32'($urandom_range(0, 1 << 18)),
                       32'($urandom_range(0, 1 << 18)), 32'($urandom_range(100000, 400000)),
                       32'($urandom_range(100000, 400000)));
          else
            setup_slot(slot, 20'($urandom_range(1 << 19, (1 << 20) - 1)), 20'($urandom_range(1 << 19, (1 << 20) - 1)),
                       20'($urandom_range(1 << 18, (1 << 20) - 1)), 32'($urandom_range(0, 1 << 19)),
                       32'($urandom_range(0, 1 << 19)), 32'($urandom_range(0, 1 << 17)),
                       32'($urandom_range(0, 1 << 17)));
        end
    set_kill(1'b0);

    // one bank at a time, bank 0 twice
    stress_on = 1'b1;
    stress_reports = 1'b1;
    order = '{0, 1, 2, 3, 4, 5, 6, 7, 0};
    foreach (order[i])
      stress_phase(order[i], STRESS_PHASE_CYCLES);
    wait_quiet();
    stress_reports = 1'b0;
    stress_report_held.delete();

    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int sub_bank = 0; sub_bank < 2; sub_bank++)
        report_burst(bank, sub_bank, 32);
    stress_on = 1'b0;

    // every slot read back
    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        foreach (stress_slots[lane][bank][i])
          check_slot(stress_slots[lane][bank][i]);
    check_counters();
    check_status();
    $display("stress: finished at cycle %0d", cycle);
  endtask

  // WATCHDOG AND VERDICT
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR watchdog: %s still running at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    int total;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    start_run();
    run_test(test_name);
    wait_quiet();

    total = errors + monitor_errors + model.errors;
    $display("%s: %0d decisions checked, %0d errors, latency %0d to %0d cycles", test_name, decisions_checked, total,
             latency_min, latency_max);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
