-- SIZES
const
  COMMANDS: 3;          -- command numbers, reused once free
  RESETS: 2;            -- resets of either domain in one run

type
  command_t: 0..COMMANDS-1;
  count_t: 0..2;
  resets_t: 0..RESETS;

  master_state_t: enum { MASTER_IDLE, MASTER_WAITING };
  axi_state_t: enum { AXI_IDLE, AXI_WAIT_ACK };
  core_state_t: enum { CORE_IDLE, CORE_IN_BANK, CORE_DRAIN };
  response_t: enum { NO_RESPONSE, OKAY, SLVERR };

var
  -- master
  master: master_state_t;
  master_command: command_t;
  response: response_t;

  -- AXI half
  axi_state: axi_state_t;
  axi_command: command_t;
  request_toggle: boolean;
  ack_seen: boolean;
  axi_sees_core_reset: boolean;

  -- core half
  core_state: core_state_t;
  core_command: command_t;
  request_seen: boolean;
  ack_toggle: boolean;

  -- bank maintenance port
  bank_busy: boolean;
  bank_command: command_t;
  bank_done: boolean;

  -- resets
  core_reset: boolean;
  core_reset_at_core: boolean;
  core_reset_at_axi: boolean;
  axi_reset: boolean;
  axi_reset_at_axi: boolean;
  axi_reset_at_core: boolean;
  resets_left: resets_t;

  -- ghosts
  executed: array [command_t] of count_t;

-- HELPERS
procedure clear_axi_half();
begin
  axi_state := AXI_IDLE;
  undefine axi_command;
  request_toggle := false;
  ack_seen := false;
end;

-- The core half keeps waiting for a command that is already in the bank and drops its response,
-- because the bank serves one maintenance command at a time and its response carries no number.
procedure clear_core_half();
begin
  request_seen := false;
  ack_toggle := false;
  if core_state = CORE_IN_BANK | core_state = CORE_DRAIN then
    core_state := CORE_DRAIN;
  else
    core_state := CORE_IDLE;
    undefine core_command;
  endif;
end;

procedure clear_master();
begin
  master := MASTER_IDLE;
  response := NO_RESPONSE;
end;

procedure clear_bank();
begin
  bank_busy := false;
  bank_done := false;
  undefine bank_command;
end;

-- START
startstate "reset"
  clear_master();
  master_command := 0;
  clear_axi_half();
  axi_sees_core_reset := false;
  core_state := CORE_IDLE;
  undefine core_command;
  request_seen := false;
  ack_toggle := false;
  clear_bank();
  core_reset := false;
  core_reset_at_core := false;
  core_reset_at_axi := false;
  axi_reset := false;
  axi_reset_at_axi := false;
  axi_reset_at_core := false;
  resets_left := RESETS;
  for c: command_t do executed[c] := 0; endfor;
endstartstate;

-- MASTER
-- A new command takes a number that no older command still holds anywhere.
ruleset c: command_t do
  rule "master writes SLOT_CMD"
    master = MASTER_IDLE & response = NO_RESPONSE & !axi_reset & c != master_command &
    (!bank_busy | c != bank_command) & (core_state = CORE_IDLE | c != core_command)
  ==>
    master := MASTER_WAITING;
    master_command := c;
    executed[c] := 0;
  endrule;
endruleset;

rule "master takes the response"
  response != NO_RESPONSE & !axi_reset
==>
  assert master = MASTER_WAITING "response without a command";
  if response = OKAY then
    assert executed[master_command] = 1 "OKAY for a command not done exactly once";
  endif;
  master := MASTER_IDLE;
  response := NO_RESPONSE;
endrule;

-- AXI HALF
-- Transfers to core-side addresses wait while the core is in reset.
rule "AXI half accepts the command"
  master = MASTER_WAITING & response = NO_RESPONSE & axi_state = AXI_IDLE &
  !axi_reset & !core_reset & !axi_sees_core_reset
==>
  axi_state := AXI_WAIT_ACK;
  axi_command := master_command;
  request_toggle := !request_toggle;
endrule;

rule "AXI half sees the acknowledge"
  ack_toggle != ack_seen & !axi_reset & !core_reset & !axi_sees_core_reset
==>
  assert axi_state = AXI_WAIT_ACK "acknowledge with no command outstanding";
  ack_seen := ack_toggle;
  axi_state := AXI_IDLE;
  undefine axi_command;
  response := OKAY;
endrule;

-- CORE HALF
rule "core half takes the request"
  request_toggle != request_seen & !core_reset & !axi_reset & core_state = CORE_IDLE
==>
  request_seen := request_toggle;
  core_state := CORE_IN_BANK;
  core_command := axi_command;
  assert !bank_busy "second maintenance command in the bank";
  bank_busy := true;
  bank_command := axi_command;
endrule;

rule "core half gets the bank response"
  bank_done & !core_reset
==>
  assert core_state = CORE_IN_BANK | core_state = CORE_DRAIN "bank response with no command in the bank";
  bank_done := false;
  undefine bank_command;
  if core_state = CORE_IN_BANK then
    ack_toggle := !ack_toggle;
  endif;
  core_state := CORE_IDLE;
  undefine core_command;
endrule;

-- BANK
rule "bank does the command"
  bank_busy & !bank_done & !core_reset
==>
  assert executed[bank_command] = 0 "command done twice";
  executed[bank_command] := executed[bank_command] + 1;
  bank_busy := false;
  bank_done := true;
endrule;

-- CORE RESET
-- The core clears at its first clk edge, the AXI half at the next axi_clk edge. The minimum length covers both.
rule "core reset asserts"
  !core_reset & resets_left > 0
==>
  resets_left := resets_left - 1;
  core_reset := true;
  core_reset_at_core := false;
  core_reset_at_axi := false;
endrule;

rule "core reset reaches the core"
  core_reset & !core_reset_at_core
==>
  request_seen := false;
  ack_toggle := false;
  core_state := CORE_IDLE;
  undefine core_command;
  clear_bank();
  core_reset_at_core := true;
endrule;

rule "core reset reaches the AXI half"
  core_reset & core_reset_at_core & !core_reset_at_axi
==>
  if axi_state = AXI_WAIT_ACK then
    response := SLVERR;
  endif;
  clear_axi_half();
  axi_sees_core_reset := true;
  core_reset_at_axi := true;
endrule;

rule "core reset ends"
  core_reset & core_reset_at_core & core_reset_at_axi
==>
  core_reset := false;
endrule;

rule "AXI half sees the core out of reset"
  !core_reset & axi_sees_core_reset
==>
  axi_sees_core_reset := false;
endrule;

-- AXI RESET
rule "AXI reset asserts"
  !axi_reset & resets_left > 0
==>
  resets_left := resets_left - 1;
  axi_reset := true;
  axi_reset_at_axi := false;
  axi_reset_at_core := false;
endrule;

rule "AXI reset reaches the AXI half and the master"
  axi_reset & !axi_reset_at_axi
==>
  clear_axi_half();
  clear_master();
  axi_reset_at_axi := true;
endrule;

rule "AXI reset reaches the core half"
  axi_reset & !axi_reset_at_core
==>
  clear_core_half();
  axi_reset_at_core := true;
endrule;

rule "AXI reset ends"
  axi_reset & axi_reset_at_axi & axi_reset_at_core
==>
  axi_reset := false;
endrule;

-- PROPERTIES
-- Resets are counted so that a reset cannot stand in for progress in the liveness check. A first reset
-- taken from idle changes nothing, so the last layer holds every state reachable with fewer resets.
invariant "one command in the bank"
  bank_busy -> !bank_done;

invariant "AXI half waits only for the master's command"
  axi_state = AXI_WAIT_ACK -> (master = MASTER_WAITING & axi_command = master_command);

liveness "the handshake returns to idle"
  master = MASTER_IDLE & axi_state = AXI_IDLE & core_state = CORE_IDLE & !bank_busy & !bank_done &
  !core_reset & !axi_reset;
