-- SIZES
const
  ROWS: 2;
  FIELD_MAX: 1;          -- stands for 2^32 - 1, so saturation is reached in one step
  LIMIT_MAX: 1;          -- every leg has quantity 1

type
  row_t: 0..ROWS-1;
  value_t: 0..FIELD_MAX;
  limit_t: 0..LIMIT_MAX;

  op_t: enum { LEG, FILL, RELEASE, LIMIT_LOAD };     -- a cancel acts as a release

  position_t: record
    filled_long: value_t;
    filled_short: value_t;
    working_buy: value_t;
    working_sell: value_t;
  end;

  request_t: record
    op: op_t;
    sell: boolean;
    row: row_t;
    level: limit_t;            -- limit load only
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    expected_pass: boolean;    -- sequential result, taken at issue
    expected: position_t;
  end;

  read_stage_t: record
    valid: boolean;
    request: request_t;
    expected_pass: boolean;
    expected: position_t;
    data: position_t;
    data_valid: boolean;       -- false when the read met a write of its row
    limit: limit_t;
  end;

  execute_stage_t: record
    valid: boolean;
    request: request_t;
    pass: boolean;
    position: position_t;
  end;

var
  issue: stage_t;
  read: read_stage_t;
  execute: execute_stage_t;
  write_back: execute_stage_t;
  positions: array [row_t] of position_t;
  limits: array [row_t] of limit_t;

  -- sequential reference, updated at issue
  reference: array [row_t] of position_t;
  reference_limits: array [row_t] of limit_t;

-- ARITHMETIC
function saturate(value: 0..FIELD_MAX+1; decrement: boolean): value_t;
begin
  if decrement then
    if value = 0 then return 0; else return value - 1; endif;
  else
    if value > FIELD_MAX then return FIELD_MAX; else return value; endif;
  endif;
end;

-- Net checks are moved to sums, since the verifier flags a negative difference of unsigned ranges.
function leg_passes(p: position_t; sell: boolean; limit: limit_t): boolean;
begin
  if !sell then
    return p.filled_long + p.working_buy + 1 <= limit &
           p.filled_long + p.working_buy + 1 <= limit + p.filled_short &
           p.filled_short + p.working_sell <= limit + p.filled_long;
  else
    return p.filled_short + p.working_sell + 1 <= limit &
           p.filled_short + p.working_sell + 1 <= limit + p.filled_long &
           p.filled_long + p.working_buy <= limit + p.filled_short;
  endif;
end;

function apply(p: position_t; r: request_t; pass: boolean): position_t;
var n: position_t;
begin
  n := p;
  switch r.op
  case LEG:
    if pass then
      if r.sell then n.working_sell := p.working_sell + 1; else n.working_buy := p.working_buy + 1; endif;
    endif;
  case FILL:
    if r.sell then
      n.working_sell := saturate(p.working_sell, true);
      n.filled_short := saturate(p.filled_short + 1, false);
    else
      n.working_buy := saturate(p.working_buy, true);
      n.filled_long := saturate(p.filled_long + 1, false);
    endif;
  case RELEASE:
    if r.sell then
      n.working_sell := saturate(p.working_sell, true);
    else
      n.working_buy := saturate(p.working_buy, true);
    endif;
  else
  endswitch;
  return n;
end;

-- START
startstate "reset"
  undefine issue;
  issue.valid := false;
  undefine read;
  read.valid := false;
  undefine execute;
  execute.valid := false;
  undefine write_back;
  write_back.valid := false;
  for r: row_t do
    positions[r].filled_long := 0;
    positions[r].filled_short := 0;
    positions[r].working_buy := 0;
    positions[r].working_sell := 0;
    limits[r] := LIMIT_MAX;
  endfor;
  reference := positions;
  reference_limits := limits;
endstartstate;

-- ONE CLOCK EDGE
-- Every register takes its next value from the current state. At most one request issues per cycle, and
-- it is chosen freely, as the issue order is checked in the join model. Fills are buy fills and releases
-- are sell releases, to keep the state count within the run time.
ruleset arrive: boolean; op: op_t; sell: boolean; row: row_t; level: limit_t do
  rule "clock"
    (!arrive & op = LEG & !sell & row = 0 & level = 0) |
    (arrive & (op = LIMIT_LOAD | level = 0) & (op != LIMIT_LOAD | !sell) &
     (op != FILL | !sell) & (op != RELEASE | sell))
  ==>
  var next_issue: stage_t;
      next_read: read_stage_t;
      next_execute: execute_stage_t;
      source: position_t;
      pass: boolean;
      reference_pass: boolean;
  begin
    -- write-back register and position write
    if execute.valid & execute.request.op != LIMIT_LOAD then
      positions[execute.request.row] := execute.position;
    endif;

    -- execute, with the one-cycle forward from the execute register and the two-cycle forward
    -- from the write-back register, both ahead of the SRAM data
    undefine next_execute;
    next_execute.valid := read.valid;
    if read.valid then
      if read.request.op = LIMIT_LOAD then
        undefine source;
      elsif execute.valid & execute.request.op != LIMIT_LOAD & execute.request.row = read.request.row then
        source := execute.position;
      elsif write_back.valid & write_back.request.op != LIMIT_LOAD & write_back.request.row = read.request.row then
        source := write_back.position;
      else
        assert read.data_valid "read-during-write data used";
        source := read.data;
      endif;
      next_execute.request := read.request;
      if read.request.op != LIMIT_LOAD then
        if read.request.op = LEG then
          pass := leg_passes(source, read.request.sell, read.limit);
        else
          pass := true;
        endif;
        next_execute.pass := pass;
        next_execute.position := apply(source, read.request, pass);
        assert pass = read.expected_pass "pass differs from sequential execution";
        assert next_execute.position = read.expected "position differs from sequential execution";
      endif;
    endif;

    -- SRAM stage: the limit RAM is read for a leg, or written by a limit load in its issue slot
    undefine next_read;
    next_read.valid := issue.valid;
    if issue.valid then
      next_read.request := issue.request;
      if issue.request.op = LIMIT_LOAD then
        limits[issue.request.row] := issue.request.level;
      else
        next_read.expected_pass := issue.expected_pass;
        next_read.expected := issue.expected;
        next_read.data := positions[issue.request.row];
        next_read.data_valid := !(execute.valid & execute.request.op != LIMIT_LOAD &
                                  execute.request.row = issue.request.row);
        if !next_read.data_valid then
          undefine next_read.data;
        endif;
        if issue.request.op = LEG then
          next_read.limit := limits[issue.request.row];
        endif;
      endif;
    endif;

    -- issue and run on the reference
    undefine next_issue;
    next_issue.valid := arrive;
    if arrive then
      next_issue.request.op := op;
      next_issue.request.sell := sell;
      next_issue.request.row := row;
      if op = LIMIT_LOAD then
        next_issue.request.level := level;
        reference_limits[row] := level;
      else
        if op = LEG then
          reference_pass := leg_passes(reference[row], sell, reference_limits[row]);
        else
          reference_pass := true;
        endif;
        reference[row] := apply(reference[row], next_issue.request, reference_pass);
        next_issue.expected_pass := reference_pass;
        next_issue.expected := reference[row];
      endif;
    endif;

    write_back := execute;
    execute := next_execute;
    read := next_read;
    issue := next_issue;
  endrule;
endruleset;

-- PROPERTIES
invariant "positions match sequential execution when idle"
  (!issue.valid & !read.valid & !execute.valid) ->
    forall r: row_t do positions[r] = reference[r] & limits[r] = reference_limits[r] endforall;

liveness "the pipeline drains"
  !issue.valid & !read.valid & !execute.valid & !write_back.valid;
