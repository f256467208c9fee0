-- SIZES
const
  LANES: 2;
  BANKS: 2;
  ENTRIES: 2;          -- pending-spread entries per bank
  REORDER: 2;          -- reorder entries per lane
  LIST_MAX: 6;         -- legs of every reorder entry plus one service request per pending entry

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  index_t: 0..REORDER-1;
  count_t: 0..REORDER;
  leg_t: 0..1;
  position_t: 0..LIST_MAX;

  outcome_t: enum { NONE, PASSED, FAILED };
  source_t: enum { LANE, SERVICE };
  entry_state_t: enum { FREE, HELD, AWAITING_VERDICT, RELEASING };
  verdict_t: enum { NO_VERDICT, COMMIT, RELEASE };

  leg_id_t: record
    lane: lane_t;
    index: index_t;
    leg: leg_t;
  end;

  request_t: record
    source: source_t;
    id: leg_id_t;              -- owning leg of a lane request or of a release
    spread: boolean;
    granted: boolean;
    entry: entry_t;
  end;

  result_t: record
    id: leg_id_t;
    passed: boolean;
    spread: boolean;
    entry: entry_t;
  end;

  pending_t: record
    state: entry_state_t;
    owner: leg_id_t;
  end;

  bank_state_t: record
    list: array [0..LIST_MAX-1] of request_t;    -- queued requests in arrival order
    length: position_t;
    pending: array [entry_t] of pending_t;
    verdict: array [entry_t] of verdict_t;
    verdict_owner: array [entry_t] of leg_id_t;
  end;

  order_t: record
    busy: boolean;
    spread: boolean;
    slot_a: bank_t;            -- slot s lives in bank s
    outcome: array [leg_t] of outcome_t;
    entry: array [leg_t] of entry_t;
  end;

  lane_state_t: record
    order: array [index_t] of order_t;
    head: index_t;
    count: count_t;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  banks: array [bank_t] of bank_state_t;

-- HELPERS
function leg_bank(o: order_t; leg: leg_t): bank_t;
begin
  if leg = 0 then return o.slot_a; else return BANKS-1-o.slot_a; endif;
end;

function same_leg(a: leg_id_t; b: leg_id_t): boolean;
begin
  return a.lane = b.lane & a.index = b.index & a.leg = b.leg;
end;

procedure append(b: bank_t; source: source_t; lane: lane_t; index: index_t; leg: leg_t; spread: boolean; entry: entry_t);
begin
  assert banks[b].length < LIST_MAX "bank list overflow";
  alias r: banks[b].list[banks[b].length] do
    undefine r;
    r.source := source;
    r.id.lane := lane;
    r.id.index := index;
    r.id.leg := leg;
    r.spread := spread;
    r.granted := source = SERVICE;
    if source = SERVICE then
      r.entry := entry;
    endif;
  endalias;
  banks[b].length := banks[b].length + 1;
end;

procedure remove(b: bank_t; position: position_t);
begin
  for i: 0..LIST_MAX-2 do
    if i >= position & i + 1 < banks[b].length then
      banks[b].list[i] := banks[b].list[i+1];
    endif;
  endfor;
  banks[b].length := banks[b].length - 1;
  undefine banks[b].list[banks[b].length];
end;

procedure reset_all();
begin
  for l: lane_t do
    undefine lanes[l];
    lanes[l].head := 0;
    lanes[l].count := 0;
    for i: index_t do
      lanes[l].order[i].busy := false;
    endfor;
  endfor;
  for b: bank_t do
    undefine banks[b];
    banks[b].length := 0;
    for e: entry_t do
      banks[b].pending[e].state := FREE;
      banks[b].verdict[e] := NO_VERDICT;
    endfor;
  endfor;
end;

-- Both legs of an order reach every bank in the same cycle, lane 0 ahead of lane 1 and leg A ahead of leg B.
procedure accept(l: lane_t; spread: boolean; slot_a: bank_t);
var index: index_t;
begin
  index := (lanes[l].head + lanes[l].count) % REORDER;
  alias o: lanes[l].order[index] do
    undefine o;
    o.busy := true;
    o.spread := spread;
    o.slot_a := slot_a;
    o.outcome[0] := NONE;
    o.outcome[1] := NONE;
    append(slot_a, LANE, l, index, 0, spread, 0);
    if spread then
      append(BANKS-1-slot_a, LANE, l, index, 1, spread, 0);
    endif;
  endalias;
  lanes[l].count := lanes[l].count + 1;
end;

function eligible_head(b: bank_t; position: position_t): boolean;
begin
  alias r: banks[b].list[position] do
    for i: 0..LIST_MAX-1 do
      if i < position then
        if banks[b].list[i].source = r.source & (r.source = SERVICE | banks[b].list[i].id.lane = r.id.lane) then
          return false;
        endif;
      endif;
    endfor;
    return r.source = SERVICE | !r.spread | r.granted;
  endalias;
end;

procedure send_verdict(b: bank_t; e: entry_t; v: verdict_t; owner: leg_id_t);
begin
  assert banks[b].verdict[e] = NO_VERDICT "second verdict on one entry";
  banks[b].verdict[e] := v;
  banks[b].verdict_owner[e] := owner;
end;

procedure join_spread(l: lane_t; index: index_t);
var owner: leg_id_t;
begin
  alias o: lanes[l].order[index] do
    owner.lane := l;
    owner.index := index;
    for leg: leg_t do
      owner.leg := leg;
      if o.outcome[leg] = PASSED then
        if o.outcome[1-leg] = PASSED then
          send_verdict(leg_bank(o, leg), o.entry[leg], COMMIT, owner);
        else
          send_verdict(leg_bank(o, leg), o.entry[leg], RELEASE, owner);
        endif;
      endif;
    endfor;
  endalias;
end;

-- JOIN
procedure join_result(b: bank_t; s: result_t);
begin
  alias o: lanes[s.id.lane].order[s.id.index] do
    assert o.busy "result for a free reorder entry";
    assert o.outcome[s.id.leg] = NONE "second result for one leg";
    assert leg_bank(o, s.id.leg) = b "result from the wrong bank";
    assert o.spread = s.spread "result of another order kind";
    if s.passed then o.outcome[s.id.leg] := PASSED; else o.outcome[s.id.leg] := FAILED; endif;
    if s.spread then
      o.entry[s.id.leg] := s.entry;
      if o.outcome[1-s.id.leg] != NONE then
        join_spread(s.id.lane, s.id.index);
      endif;
    endif;
  endalias;
end;

-- START
startstate "reset"
  reset_all();
endstartstate;

-- ORDERS
ruleset l: lane_t; spread: boolean; slot_a: bank_t do
  rule "accept one lane"
    lanes[l].count < REORDER
  ==>
    accept(l, spread, slot_a);
  endrule;
endruleset;

-- PENDING-ENTRY GRANT
-- The earliest waiting spread leg of the bank takes a free entry. A younger leg never goes first.
ruleset b: bank_t; e: entry_t do
  rule "grant pending entry"
    banks[b].pending[e].state = FREE &
    exists i: 0..LIST_MAX-1 do i < banks[b].length & banks[b].list[i].source = LANE &
      banks[b].list[i].spread & !banks[b].list[i].granted endexists &
    forall f: entry_t do f < e -> banks[b].pending[f].state != FREE endforall
  ==>
  var done: boolean;
  begin
    done := false;
    for i: 0..LIST_MAX-1 do
      if !done & i < banks[b].length then
        alias r: banks[b].list[i] do
          if r.source = LANE & r.spread & !r.granted then
            r.granted := true;
            r.entry := e;
            banks[b].pending[e].state := HELD;
            banks[b].pending[e].owner := r.id;
            done := true;
          endif;
        endalias;
      endif;
    endfor;
  endrule;
endruleset;

-- ISSUE AND EXECUTE
-- The oldest eligible head issues. Pass or fail is left free, as the position data is the pipeline model's.
-- The result reaches the join in the same step, since its path is a fixed pipeline with no queue.
ruleset b: bank_t; position: 0..LIST_MAX-1; passed: boolean do
  rule "issue"
    position < banks[b].length & eligible_head(b, position) &
    forall i: 0..LIST_MAX-1 do i < position -> !eligible_head(b, i) endforall &
    (banks[b].list[position].source = LANE | passed)
  ==>
  var r: request_t;
      s: result_t;
  begin
    r := banks[b].list[position];
    remove(b, position);

    if r.source = SERVICE then
      assert banks[b].pending[r.entry].state = RELEASING "release issued on an entry not being released";
      banks[b].pending[r.entry].state := FREE;
    else
      if r.spread then
        assert banks[b].pending[r.entry].state = HELD "spread leg issued without its entry";
        assert same_leg(banks[b].pending[r.entry].owner, r.id) "spread leg issued on another leg's entry";
        if passed then
          banks[b].pending[r.entry].state := AWAITING_VERDICT;
        else
          banks[b].pending[r.entry].state := FREE;
          undefine banks[b].pending[r.entry].owner;
        endif;
      endif;
      s.id := r.id;
      s.passed := passed;
      s.spread := r.spread;
      if r.spread then
        s.entry := r.entry;
      endif;
      join_result(b, s);
    endif;
  endrule;
endruleset;

-- VERDICTS AT THE BANK
ruleset b: bank_t; e: entry_t do
  rule "verdict reaches the bank"
    banks[b].verdict[e] != NO_VERDICT
  ==>
    alias p: banks[b].pending[e] do
      assert p.state = AWAITING_VERDICT "verdict for an entry that is not waiting for one";
      assert same_leg(p.owner, banks[b].verdict_owner[e]) "verdict reached another leg's entry";
      if banks[b].verdict[e] = COMMIT then
        p.state := FREE;
        undefine p.owner;
      else
        p.state := RELEASING;
        append(b, SERVICE, p.owner.lane, p.owner.index, p.owner.leg, true, e);
        undefine p.owner;
        undefine banks[b].list[banks[b].length-1].id;
      endif;
    endalias;
    banks[b].verdict[e] := NO_VERDICT;
    undefine banks[b].verdict_owner[e];
  endrule;
endruleset;

-- RETIRE
ruleset l: lane_t do
  rule "retire decision"
    lanes[l].count > 0 &
    lanes[l].order[lanes[l].head].outcome[0] != NONE &
    (!lanes[l].order[lanes[l].head].spread | lanes[l].order[lanes[l].head].outcome[1] != NONE)
  ==>
    alias o: lanes[l].order[lanes[l].head] do
      undefine o;
      o.busy := false;
    endalias;
    lanes[l].head := (lanes[l].head + 1) % REORDER;
    lanes[l].count := lanes[l].count - 1;
  endrule;
endruleset;

-- PROPERTIES
-- A verdict or a release can outlive its reorder entry, so ownership by leg is checked until the verdict is sent.
function live(b: bank_t; e: entry_t): boolean;
begin
  return banks[b].pending[e].state = HELD |
    (banks[b].pending[e].state = AWAITING_VERDICT & banks[b].verdict[e] = NO_VERDICT);
end;

invariant "entry ownership"
  forall b: bank_t do forall e: entry_t do forall f: entry_t do
    (e != f & live(b, e) & live(b, f))
      -> !same_leg(banks[b].pending[e].owner, banks[b].pending[f].owner)
  endforall endforall endforall;

invariant "a held entry belongs to a queued leg"
  forall b: bank_t do forall e: entry_t do
    banks[b].pending[e].state = HELD ->
      exists i: 0..LIST_MAX-1 do i < banks[b].length & banks[b].list[i].source = LANE &
        banks[b].list[i].granted & banks[b].list[i].entry = e &
        same_leg(banks[b].list[i].id, banks[b].pending[e].owner) endexists
  endforall endforall;

invariant "a decided order leaves no reservation behind"
  forall b: bank_t do forall e: entry_t do
    banks[b].pending[e].state = AWAITING_VERDICT ->
      (banks[b].verdict[e] != NO_VERDICT |
       (lanes[banks[b].pending[e].owner.lane].order[banks[b].pending[e].owner.index].busy &
        (lanes[banks[b].pending[e].owner.lane].order[banks[b].pending[e].owner.index].outcome[0] = NONE |
         lanes[banks[b].pending[e].owner.lane].order[banks[b].pending[e].owner.index].outcome[1] = NONE)))
  endforall endforall;

liveness "every accepted order can be decided"
  lanes[0].count = 0 & lanes[1].count = 0 &
  forall b: bank_t do banks[b].length = 0 &
    forall e: entry_t do banks[b].pending[e].state = FREE endforall endforall;
