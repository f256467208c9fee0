Reference and protocol models
=============================

We model the engine at two levels. A Python reference model gives the outcome of every operation when
operations are applied one at a time, and it writes the case files that the top testbench replays. Three small
Murphi models check the parts where requests overlap in time:

- the join of spread legs with the pending-entry grants
- the command handshake between ``clk`` and ``axi_clk`` under each reset
- one sub-bank pipeline with its forwarding

All of them live in ``model/``.

Python reference model
----------------------

``model/ptr_model.py`` is plain Python 3.11 with no other packages. It holds the slot table (four position
fields and the 64-bit limit word per slot), the kill switch, the alarm bits and the eight counters, and it
implements:

- the decode checks in their order of priority (type, reserved bits, quantity, same slot, kill) and their
  reason codes
- the leg check with exact integer sums, the parity check of the limit word, and the reservation of a
  passing leg
- spreads, with the passed leg released when the other leg fails
- fills, cancels and releases with saturation at 0 and 2^32 - 1
- the decision word
- the issue rule of one sub-bank (oldest arrival first, ties broken lane 0, lane 1, execution reports,
  service), and a helper for two orders handed over in one cycle with both lanes idle

``python3 model/ptr_model.py`` (or ``make -C model check``) runs its self-test. The test makes 29 directed
checks whose outcomes were worked out by hand from the specification, and it exits non-zero on any mismatch.
We tried two planted faults in a scratch copy, and the test caught both. A side check written with ``<``
instead of ``<=`` failed 2 cases, and a spread that always reported leg A as the failed leg failed 4.

Decisions made while writing it:

- A request raises at most one saturation event, however many of its fields saturate, because a sub-bank
  raises one status bit per cycle. Counter 6 therefore counts requests, not fields.
- The sums of the leg check need 35-bit signed arithmetic. The largest side sum is
  2 x (2^32 - 1) + 2^20 - 1, which is above 2^33 - 1. A 34-bit signed adder wraps there and passes the leg
  (see the first counterexample below).
- A release is a request of its own. It reaches the bank on the verdict, about six cycles after the leg it
  releases, so a later leg on the same slot that arrives at the bank earlier still sees the reservation.
  The one-at-a-time model is exact only when each operation completes before the next starts.

Case files
----------

``model/gen_cases.py`` (``make -C model cases``) writes two files to ``tests/cases/``. Their first line says
that they are generated and names the generator. ``directed.hex`` holds the self-test scenario as single
operations (42 records). ``random_traffic.hex`` holds 440 records of reproducible traffic (seed 17) over eight
slots in six banks and both sub-banks, with limits close to the positions. It contains 59 passing orders,
every reason code from 1 to 8, 37 saturating reports, 2 malformed reports and several kill windows. The
generator fails if any of these is missing.

Each record is one 256-bit word of 64 hex digits, read with ``$readmemh``. Fields not used by an operation
are zero. The file ends with an END record.

=========== ============ ==========================================================================
Bits        Field        Use
=========== ============ ==========================================================================
[255:252]   op           1 LIMIT_LOAD, 2 LIMIT_RAW, 3 POS_LOAD, 4 ORDER, 5 REPORT, 6 READ, 7 CONTROL,
                         15 END
[248]       lane         ORDER only
[235:224]   slot         LIMIT_LOAD, LIMIT_RAW, POS_LOAD, READ
[223:160]   aux          limit word ([19:0] long, [39:20] short, [59:40] net, [63:60] check bits)
                         for limit loads and the expected limit word of a READ, or the expected
                         decision word in [31:0] for an ORDER
[127:0]     payload      descriptor of an ORDER, ``exe_data`` of a REPORT in [95:0], positions
                         {working sell, working buy, filled short, filled long} of a POS_LOAD or the
                         expected positions of a READ, CONTROL value in [31:0]
=========== ============ ==========================================================================

The testbench applies the records one at a time. An ORDER is complete when its decision has left, an AXI
operation when its last response has arrived, and a REPORT 16 cycles after its handshake. Every expected
value is then fully defined, and none of the order-free windows of the interface specification is touched.

Murphi models
-------------

``make -C model`` generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it on two
threads with a limit of 300 seconds. A run that reports an error or is cut off by the limit fails the make.
Idle fields are undefined, so equal states compare equal. Each model checks its properties as assertions
on every message or step, as invariants, and as a liveness property (from every reachable state, an idle
state can be reached), which is how deadlock is checked.

================================== ============== ============ ===========
Model                              Configuration  States       Time
================================== ============== ============ ===========
Join and pending entries           1 entry        10,017       under 1 s
Join and pending entries           2 entries      4,645,807    149 s
clk/axi_clk command handshake      2 resets       5,083        under 1 s
Sub-bank pipeline                  2 rows         2,166,632    169 s
================================== ============== ============ ===========

Join and pending entries (``ptr_join.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two lanes send single orders and spreads over two slots. Slot 0 lives in bank 0 and slot 1 in bank 1, so
both legs of a spread always meet both banks. Each bank keeps its queued requests in one list in arrival
order, grants its pending entries to waiting spread legs, issues the oldest eligible head and sends its
result to the join. The join sends commit or release to the entry that each passed leg reported, and each
lane retires its decisions from the head of its reorder ring.

It checks that a spread leg issues only on an entry that it owns, that no two live entries have one owner,
that a verdict reaches a waiting entry of the leg it was meant for, that no result or verdict arrives where
the state does not expect one, and that every accepted order can be decided. The plan's grant rule passes
with one and with two entries. When grants were changed in a scratch copy to favour leg A over leg B, two
crossed spreads deadlocked in 6 steps, as expected.

Decisions made:

- Legs of one cycle are appended lane 0 leg A, lane 0 leg B, lane 1 leg A, lane 1 leg B, in every bank.
  The grant rule is deadlock-free only because this order is the same in all banks.
- A verdict and a release are keyed by the pending entry alone. The first run showed that a reorder entry
  can be retired and reused while the verdict or the release of its passed leg is still on its way.
- Pass or fail is left free at execute. Positions are the pipeline model's subject.
- The result of an issued leg reaches the join in the same step, since its path is a fixed pipeline with
  no queue.

The model leaves out the core reset (one step that returns the model to its start state, which adds no
state and would otherwise satisfy the deadlock check trivially). It also leaves out credits and queue depths,
which the list bounds stand in for, and the kill switch. Both configurations keep one reorder entry per lane. With two
entries per lane the state count passed 9 million without finishing inside the time limit. The order of decisions
within a lane is therefore not checked here beyond the ring itself.

clk/axi_clk command handshake (``ptr_axi_handshake.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master writes SLOT_CMD, the AXI half toggles its request, the core half passes the command to the bank
maintenance port, and the bank answers once. The core half toggles its acknowledge and the AXI half returns
OKAY. Either domain's reset can assert at any point, alone or with the other. The core half sees a reset at
its first ``clk`` edge and the AXI half at the following ``axi_clk`` edge, and a reset ends only after both
halves have seen it, which is what the minimum reset lengths provide. The model allows two resets per run.

It checks that OKAY is given only for a command that the bank did exactly once, that no command is done
twice, that the bank never holds two maintenance commands, that neither half sees a toggle or a bank
response that its state does not expect, and that the handshake can always return to idle. A command cut
by a core reset ends with SLVERR, and one cut by an AXI reset ends without a response.

Decisions made:

- While the core is in reset the AXI half accepts no command, and it sees the core leave reset one step
  after the core does.
- After an AXI reset the core half keeps waiting for a command that is already in the bank, drops that
  response, and takes no new request until then (second counterexample below).

The model leaves out counter reads, which use the same handshake but never reach the bank, and the data
registers. It also leaves out the cycle timing of the crossing, which is replaced by free interleaving of the
two halves.

Sub-bank pipeline (``ptr_pipeline.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One clock edge is one rule, in which every register takes its next value from the current state. The stages
are the issue register, the SRAM stage (read data of the position pair and the limit word), the execute
register and the write-back register. The position pair of the executing request is written at the edge
after execute. A request one cycle behind on the same row takes the execute register, one two cycles behind
takes the write-back register, and both forwards are chosen ahead of the SRAM data. A read that meets a
write of its row returns unknown data. A limit load writes the limit RAM in its own SRAM stage, in the
cycle where a leg would read.

Two rows are modelled, each field holds 0 or 1 (1 standing for 2^32 - 1) and every quantity is 1, so
saturation and both check outcomes are reached in one step. A sequential reference applies every request
at issue. At execute the model checks that the pass bit and the new position equal the reference, and that
unknown read data is never used. When the pipeline is empty the RAM contents must equal the reference.

Planted faults in scratch copies were all caught:

============================================= ==========================================================
Fault                                         Result
============================================= ==========================================================
no one-cycle forward                          pass differs from sequential execution, 4 cycles
no write-back forward                         read-during-write data used, 5 cycles
limit word written at write-back              pass differs from sequential execution, 4 cycles
============================================= ==========================================================

The model leaves out the request matrix (one request may arrive and issue each cycle, in any order, because the issue
rule is checked in the join model). It also leaves out spread legs and their entries, position loads and slot reads, and
parity. Fills are buy fills and releases are sell releases, and a cancel acts as a release. The first version with both
sides for every operation and a two-deep queue passed 58 million states in five minutes, and we cut it down to this one.

Counterexamples and testbench cases
-----------------------------------

Each case below was found in the plan as first written. The bench case is stated at the top ports.

1. A 34-bit leg check wraps to a pass (Python model)
   With filled long and working buy both at 0xFFFFFFFF, a buy of 2 gives a side sum of exactly 2^33, which
   is -2^33 in 34-bit signed arithmetic, so the side and net checks pass. The check must use 35-bit signed
   sums (or saturate the operands).

   *Bench case* (records in ``directed.hex``): load limits 1000/1000/1000 and positions filled long =
   0xFFFFFFFF, filled short = 0, working buy = 0xFFFFFFFF, working sell = 0 on slot 0x012, then a lane 1
   single buy of 2 must be rejected with SIDE_LIMIT (decision 0x18000010). The mirror case, with both short
   fields full and a sell of 2 on lane 0, must also be rejected with SIDE_LIMIT (0x18000011).

2. An AXI reset leaves a command in the bank with nobody waiting for it (handshake model)
   The plan clears both halves of the handshake on either reset. The core half then forgets a command
   already passed to the bank. The verifier found two traces:

   - master writes SLOT_CMD, the core passes it to the bank, the AXI reset clears the core half, and the
     bank response arrives at an idle core half
   - the same start, then the AXI reset ends, the master writes a second SLOT_CMD, and the core passes it
     to the bank while the first is still there, so the first command's response completes the second

   The fix is that the core half, when cleared by an AXI reset, keeps waiting for the bank response of a
   command already passed to the bank, drops that response, and takes no new request before it.

   *Bench case*: keep sub-bank 0 of bank 2 busy with back-to-back legs from both lanes and fills on slots
   of that sub-bank, so its service requests wait behind them. Write SLOT_CMD "read slot" for slot 0x012,
   assert ``axi_rst_n`` for exactly the minimum length as soon as STATUS[2] (busy) reads 1, and in the first
   cycle after the reset ends write SLOT_CMD "read slot" for slot 0x01a (bank 2, sub-bank 1, positions
   loaded to values different from slot 0x012). The second command must end OKAY and POS_* and LIMIT_*
   must hold the contents of slot 0x01a. Repeat with the reset asserted in each cycle of the first
   command's transfer.

3. A limit word written at write-back is missed by the next leg (pipeline model)
   If a limit load wrote the limit RAM from the write-back stage, a leg issued in the next cycle would read
   the old word, and there is no limit forward. The write must happen in the load's own SRAM stage, which
   is also the only cycle in which the single port is free.

   *Bench case*: slot 0x012 with limits 1000/1000/1000 and empty positions. Lane 0 sends single buys of 1
   on that slot in every cycle while a limit load sets the long limit to 0. Every order accepted after the
   load's write response must be rejected with SIDE_LIMIT. Repeat with the
   load issued at different offsets from the order stream.

4. A rejected spread briefly holds its passed leg's reservation (reference model and join model)
   The release of a spread's passed leg enters the bank about six cycles after the leg. A leg on the same
   slot that arrives before it is checked against the reservation.

   *Bench case*: slot a (0x012) has long and net limits 100 and empty positions, slot b (0x01a) has short
   limit 0.
   Lane 0 sends a spread, buy 60 on slot a and sell 60 on slot b, and in the next cycle a single buy of 60
   on slot a. The spread is rejected with failed leg 1 and SIDE_LIMIT, and the single must be rejected with
   SIDE_LIMIT as well. Repeated with the single handed over after the spread's decision has left, the
   single must pass, and a slot read must then show working buy 60.
