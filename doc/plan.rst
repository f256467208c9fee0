santolina-ptr plan
==================

santolina-ptr is the pre-trade position-limit engine of the risk gateway ASIC. For every order leg it checks the
positions and limits of one trader-contract slot, reserves the working quantity of a leg that passes, and returns one
decision per order, in order per lane. We build it in ASAP7 as a top level, ``ptr_top``, with eight hardened copies
of one bank partition, ``ptr_bank``. The 870 MHz revision is signed off and shipped first. The 900 MHz revision is
reached from the routed 870 MHz databases by timing ECO rounds.

We mark every figure in this note that rests on an estimate, and we set such figures again from the cell counts of the
first synthesis and from the run records. The behaviour at the ports and registers is specified in :doc:`interface`,
and what chip integration needs is in :doc:`integration`.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 16 38

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros in each
   * - top
     - ``ptr_top``
     - 1
     - about 36,000 of its own
     - none
   * - partition
     - ``ptr_bank``
     - ``u_bank0`` to ``u_bank7``
     - about 36,000
     - 8 ``fakeregfile_128x64`` (two-port, positions), 2 ``fakeram_256x64`` (limits)

Banks 0 to 3 form the north row and banks 4 to 7 the south row, each numbered from west to east. The south row is the
same master placed mirrored about the X axis, so that the pins of every bank face the spine.

The number of pending-spread entries in a bank is the parameter ``PENDING_SPREADS``. We set it to 12, the smallest
count that keeps spreads at full rate (see `Pending-spread entries`_). The specification accepts 8 to 32. The parameter
moves the size of the bank more than any other choice, by about 280 cells an entry in a trial synthesis (26,151 cells at
12 entries and 27,258 at 16, run record "Bank trial synthesis: pending-spread entries").

The specification estimates 26,000 cells for a partition and 18,000 for the top. The first synthesis gave about 36,000
for each, and these are the planned sizes.

* The partition has 36,198 cells at 12 entries, 4,525 of them flip-flops (run record
  "Bank placement and clock tree, first run"). The trial synthesis counted fewer because it mapped the registers to
  ``DFFHQx4``, while the flow maps them to the scan-capable ``DFFHQN`` and keeps the LVT and SLVT adders apart.
* The top has about 36,000 cells of its own (run record "Top placement on stand-in bank views"), and the join unit takes
  about 20,500 of them. Each of the 16 sub-bank result ports can write any of the 64 reorder entries (32 per lane), so
  every entry of the result store has a 16-way write select.
* Routed, with scan, clock trees and repair buffers, the 870 MHz bank has 41,103 cells and the top 43,909 of its own,
  taps, fill and decaps left out. These are the counts before the edits in the round checks of the run records
  "Bank 900 MHz, ECO round 1" and "Top 900 MHz, ECO round 1".

Slots and storage
-----------------

A slot number is 12 bits wide. Bits [2:0] select the bank, bit [3] the sub-bank and bits [11:4] the row, so
consecutive slots spread over all 16 sub-banks. Each sub-bank holds 256 rows, and each bank 512 slots.

* Positions are four 32-bit fields per slot (filled long, filled short, working buy, working sell), 128 bits per row.
  Each sub-bank has four ``fakeregfile_128x64``. One pair holds rows 0 to 127 and the other rows 128 to 255, each
  macro of a pair holding 64 bits of the row. A request reads one pair and writes it back.
* Limits are long, short and net, 20 bits each, with even parity in bit 60 of the 64-bit word. Each sub-bank has one
  ``fakeram_256x64``. The word is read for every leg and written only by a maintenance command, which takes the issue
  cycle of its sub-bank, so the single port never sees a read and a write in one cycle.
* Quantities inside the engine are 20 bits. An order quantity of 0 or of at least 2^20 can never pass a 20-bit limit,
  so the top rejects it without a bank visit.

The checks of a leg and the updates of a fill, cancel or release are given in :doc:`interface`.

Data flow
---------

An order enters on its lane at the west edge. The top decodes it, splits a calendar spread into a buy leg and a sell
leg of equal quantity, allocates the lane's reorder entry and broadcasts the legs along the spine with one valid bit
per bank and leg slot. The bank queues each leg for its sub-bank, issues it, reads positions and limits, checks and
updates in one cycle and returns a result. The join unit at the spine center collects the results, joins the two legs
of a spread, tells the banks to commit or release, and retires decisions in lane order to the west edge.

Execution reports (fills and cancels) enter at the north edge above the center channel and are broadcast from the spine
center with their own credits. Limit loads, position loads and slot reads come from the AXI4-Lite slave at the south
edge and reach the banks as maintenance commands.

.. _latency:

Latency
~~~~~~~

Edges are counted from the rising clock edge at which the lane ingress register takes the order, which is the edge of
the order's handshake.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Register
     - Place
   * - 1
     - lane ingress, two-entry skid buffer with registered ready
     - west edge
   * - 2
     - decode, credit and reorder checks, broadcast launch
     - spine, west end
   * - 3
     - broadcast repeater
     - spine center
   * - 4
     - bank input (port registers)
     - bank, at its pins
   * - 5
     - issue (matrix select), pending entry granted to a spread leg
     - bank
   * - 6
     - SRAM input registers, inside the macros
     - bank
   * - 7
     - execute register with the check, update and result flops, which drive the result pins
     - bank
   * - 8
     - join input (result store, 16 results a cycle)
     - spine center
   * - 9
     - retire and verdict registers
     - spine center
   * - 10
     - decision output register
     - west edge

An order whose handshake is at edge 1 has its ``decN_valid`` high in the cycle after edge 10. We count this as a latency
of 10 cycles, which is the largest latency of an uncontended order. The specification's bound under `Timing targets`_
is measured the same way, from the handshake edge to the edge that first samples ``decN_valid`` high, and leaves three
stages to spare.

An order rejected at decode does not visit a bank, and its decision waits in the reorder buffer behind the earlier
orders of its lane.

An execution report is taken by the north ingress register at edge 1. It passes the credit check and broadcast
register at the spine center at edge 2 and reaches the bank input at edge 3.

Throughput
~~~~~~~~~~

Each lane takes one order per cycle. The engine therefore sustains two orders per cycle when their legs fall in
different sub-banks. Each sub-bank issues one request per cycle, and back-to-back legs on one slot are included because
of the forwarding described under `Bank partition`_.

Bank partition
--------------

Request matrix
~~~~~~~~~~~~~~

Each sub-bank has one first-in first-out queue per source: lane 0, lane 1, execution reports and service (releases and
maintenance). The head of a queue is the register of that source in the sub-bank's row of the request matrix. A
request enters its queue in the cycle after it reaches the bank, whatever else waits, so the matrix never drains before
it accepts an entry.

The weight of a request is the number of cycles since it entered the bank. Each sub-bank issues the eligible head with
the largest weight, and ties go to lane 0, then lane 1, then execution reports, then service. Because every queue is
first in, first out, the oldest request of a sub-bank is always one of the heads. This is the weighting rule of the
reference method ("Method of parallel-pipeline-parallel packet commutation in multiprocessor", Journal of Instrument
Engineering 62(6), 2019, section "Packet switching algorithm"), with the weight counted from entry into the bank and a
fixed lane order in place of the random tie-break. Separate queues per source and sub-bank keep one sub-bank from
blocking the other.

Two legs of one spread on the same sub-bank enter the same lane queue in one cycle, leg A first.

Pending-spread table
~~~~~~~~~~~~~~~~~~~~

The table has ``PENDING_SPREADS`` entries shared by both sub-banks. An entry holds the sub-bank, row, side and
quantity of one spread leg.

* A spread leg takes an entry when it enters the bank, if one is free and no earlier spread leg of the bank still
  waits. Waiting legs take entries in arrival order, and a leg without an entry is not eligible to issue.
* A failed leg frees its entry at execute.
* A commit frees the entry. A release turns it into a service request, which subtracts the quantity from working and
  frees the entry when it issues.

Because every bank sees the broadcast in the same cycle, arrival order is the same in all banks. The oldest unfinished
spread therefore always gets both its entries, and the table cannot deadlock.

Sub-bank pipeline
~~~~~~~~~~~~~~~~~

The issue register drives the read row of one position pair and of the limit RAM. At edge 7 the execute register holds
the check result and the new 128-bit position, which is written to the pair in the next cycle.

A request to the same row one cycle behind takes its operands from the execute register, inside the one-cycle loop
(32-bit add, limit compare, select). A request two cycles behind reads its row in the cycle in which the row is
written, and takes its operands from the write-back register instead. That forward is selected against the SRAM data
before the loop, so the macro's read-during-write behaviour is never relied on. Fills, cancels, releases and
maintenance commands pass through the same pipeline.

Results leave from the execute-stage flops with no logic after them. Each sub-bank returns at most one result a cycle,
and each queue pop returns one credit.

Top
---

* Ingress and decode at the west end of the spine hold the skid buffers, the descriptor checks, the kill switch, the
  reorder allocation (32 entries per lane) and a credit check for every leg. An order is broadcast only when all its
  legs have credits, so both legs of a spread reach their banks in the same cycle.
* The join unit at the spine center has a result store indexed by lane and reorder entry. All 16 sub-bank result ports
  write it in the cycle they arrive. When the second leg of a spread arrives, the unit sets a commit bit for each passed
  leg if both passed, or a release bit for the passed leg if the other failed, in the verdict mask of the leg's bank.
  Each lane retires its head when it is complete, at most one decision per lane a cycle, and the west end adds the tag
  and drives the decision register.
* The execution-report ingress is at the north edge. The center channel may hold repeaters for these wires and no other
  logic.
* The AXI4-Lite slave runs on ``axi_clk`` at the south edge of the spine center and holds the control, status, slot
  command and counter registers. Core-side registers are reached across the synchronous ``clk`` and ``axi_clk`` boundary
  by a request and acknowledge handshake with no synchronizer. Either domain's synchronized reset clears both halves of
  the handshake, with one exception. A command that the core half has already passed to a bank is waited for after an
  AXI reset, and its response is dropped before the core half takes a new request.

Sizing
------

Credits and queue depth
~~~~~~~~~~~~~~~~~~~~~~~

The top holds a credit counter for every bank, sub-bank and credited queue (lane 0, lane 1, reports). A credit spent
at decode comes back as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 2
     - decode spends the credit and launches the leg
   * - 3
     - broadcast repeater
   * - 4
     - bank input
   * - 5
     - the leg issues, the queue pops and the bank registers a credit pulse at its pins
   * - 6
     - credit register at the spine center
   * - 7
     - credit counter at the west end
   * - 8
     - decode can spend the credit again

The loop is 6 cycles, so one request per cycle per queue needs 6 credits. We give each queue 8 entries and 8 credits,
which leaves 2 for the cycle in which both legs of a spread enter one lane queue.

Pending-spread entries
~~~~~~~~~~~~~~~~~~~~~~

A spread leg takes its entry at edge 5. The verdict registered at edge 9 reaches the bank input at edge 10, so the
entry is held for edges 5 to 10 and can be granted again at edge 11.

* An entry lives for 11 - 5 = 6 cycles.
* Arrivals take entries only while no spread leg waits. Waiting legs take entries in their arrival order, at most two
  a cycle, and a waiting leg can issue at the edge of its grant, as a leg granted on arrival does. Every leg therefore
  holds its entry for the same six cycles, whether it waited or not.
* The peak demand is two spread legs per bank per cycle, one per sub-bank.
* The peak therefore needs 6 x 2 = 12 entries.
* With ``PENDING_SPREADS`` below 12, spread legs issue at ``PENDING_SPREADS``/12 of the peak (8 entries give two
  thirds).
* The 12 entries cover the six-cycle lifetime at the peak and no more. A verdict that contention delays by d cycles
  lowers the spread rate to 6 / (6 + d) of the peak while the delay lasts. Sixteen entries would have covered two late
  cycles at about 1,100 cells more in each bank.

Reorder entries
~~~~~~~~~~~~~~~

An order holds its reorder entry from decode at edge 2 until it retires at edge 9, and the entry can be taken again at
edge 10. One order per cycle therefore needs 8 entries. The 32 entries per lane let the lane keep its full rate while
a leg waits up to 24 cycles in contention. ``ordN_ready`` falls when the lane has no free entry.

Clocks, resets and scan
-----------------------

Clocks
~~~~~~

``clk`` is the core clock. ``axi_clk`` comes from a port of its own and runs synchronously at half that frequency. Its
rising edges are aligned with every other rising edge of ``clk``. In scan shift one clock, ``scan_clk`` at 10 ns, drives
both clock ports.

SLVT is used where timing needs it, within 28% of the cells of each level, and we plan under 15% at 870 MHz to leave
room for the ECO rounds. Synthesis maps every flop and clock gate to LVT, and scan insertion keeps each flop's Vt. The
trees and flops are built as follows.

* Bank, 870 MHz. The tree builder uses SLVT buffers only (BUFx12, BUFx8 and BUFx4, ``CTS_BUF_LIST`` in
  ``flow/ptr_bank/cts.mk``), because an LVT tree gave 260 ps of insertion against the budget of about 200 ps. Each
  SRAM clock buffer takes the master of its leaf. The tree step feeds it beside the buffers one level above the
  leaves; the ECO round, before its repair, feeds it one level higher again, so that the SRAMs, whose read data
  cross the execute logic in the same cycle, are clocked about a stage before the register leaves (design review
  T31). The ECO round changes no clock buffer's master. Flops stay LVT, except capture flops still short of the
  round's 10 ps swap margin after its reroute, which go to SLVT where their hold at FF keeps 10 ps (design review
  T30).
* Top, 870 MHz. The trunks, H-trees, tap trees and tap delay buffers are LVT, and so are the leaf buffers of the tree
  builder (BUFx24 in the path reports of run record "Make signoff 1 (both levels from an empty build folder)"). The
  touch-up after the ECO round swaps late clock cells to their SLVT twins to balance the tree, six of them on the
  rebuilt top (run record "Make signoff 2 (top rebuilt from its tree, bank 900 MHz rounds)"). The threshold swaps of
  the ECO round and the touch-up do not exclude registers, and no run record counts the top flops that they moved to
  SLVT.
* 900 MHz. The clock trees are frozen. The bank's rounds move 50 of its 4,525 flops to SLVT: the two ``read_upper``
  flops in round 1, and capture flops short of setup where hold allows, 45 in round 2 and 3 in round 4 (run records
  "Bank 900 MHz, ECO round 1", "Bank 900 MHz, ECO round 2" and "Bank 900 MHz, ECO round 4"). The top's round holds
  every register and clock cell, so its trees and flops keep the Vt of the 870 MHz top it starts from.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

Insertion delay does not consume the port budgets, because sign-off counts them from the mean clock arrival at the
registers. What needs a budget is the skew between the top's registers and the bank's port registers on every registered
top-to-bank input (see `Bank outline`_). Left alone, a bank tree of about 200 ps against unbalanced top registers would
put hold repair on nearly all of them.

* The bank's insertion delay at its port registers is held to about 200 ps at the slow corner. The released bank
  (93.312 x 181.44 um) measured 174.1 to 189.7 ps at its 388 port registers, mean 182.3 ps (run record "Bank rebuild 3
  (make from an empty build folder, released views)"), and the top's clock flow takes the same range.
* The top's tree balances every top register, the west-edge port registers included, to the bank port registers within
  30 ps. The top's own registers are therefore clocked about 200 ps after the bank clock pins.
* With 30 ps of skew and 8 ps of hold uncertainty, a hold path needs at least about 38 ps plus the capture flop's hold
  time. The spine wire to the nearest bank supplies most of it, so only the shortest paths get hold buffers.
* ``axi_clk`` is balanced to ``clk`` at the registers that cross between them, within the same 30 ps.

This budget holds for both revisions, because the clock tree is frozen for the 900 MHz revision.

Top clock tree
~~~~~~~~~~~~~~

The top's tree is placed from the floorplan before the tree builder runs. The bank clock pins stand close to 1/8, 3/8, 5/8
and 7/8 of the die width (x = 51.4, 154.7, 258.1 and 361.4 um), on either side of the spine center line at
y = 215.5 um. A binary tree from the midpoint of the outer pins (x = 206.4 um) therefore reaches all four bank columns in three
hops of 51.6 um, and we build every level of the top's tree from that hop.

* Trunks. Each clock port on the west edge drives a chain of five buffers at hop spacing along the spine center line,
  ending at the center. The ``axi_clk`` trunk runs one row north of the ``clk`` trunk.
* Bank tree. From the end of the ``clk`` trunk, a half buffer and a quarter buffer on each side feed one buffer per
  column, which drives the north and south bank clock pins 30 um away. Every bank pin is eight buffers and the same
  wire length from the clock port.
* Register trees. A second tree of the same shape ends at one buffer per column for the registers of that quarter of
  the spine and one for its clock gates. Below the registers' buffer, a binary tree of placed buffers halves the
  registers along the longer side of their region at each level, with each buffer at the centroid of the registers
  below it, down to taps of at most 160 registers: eight taps in columns 0 and 1 and four in column 2. The clock
  gates keep one tap per column, because they sit a gate and a tree level deeper. ``axi_clk`` has the same tree,
  with taps only where it has registers.
* Leaves. The tree builder runs only below the taps and the clock gate outputs (``clock_tree_synthesis -clk_nets``).
  Every buffer of the trunks and trees is BUFx24 (LVT).

With one tap for the 1,117 registers of the west quarter, the tree builder's own upper levels drove up to 17 leaf
buffers over 93 um of wire, and on the extracted top the ingress registers of the order lanes were clocked about
40 ps later than the estimate had them (design review, T24). The clock wires of this stage are also estimated at
the 48.8 ohm/um and 0.171 fF/um that the extraction of the routed top gave for its clock nets, where the common
setting takes M5 (19 ohm/um): the leaves reach their pins on M2 to M4.

Most of the top's hold paths are scan shift paths (QN to SI between neighbouring flops on different leaves) and the
order inputs, whose minimum delay is zero at the mean arrival while the OCV derates act on the whole insertion. The
hold repair after the tree therefore uses the LVT delay cells (HB1xp67 to HB4xp67), which the platform bars from
the other stages: with the split taps, it needed 3,273 cells where BUFx2 alone took 5,896 (run record "Make
signoff 2").

The taps cannot all be equal, because the columns hold very different loads. Column 0 has about 2,650 registers and
column 3 has 57, and a gated register sits behind a gate and one more tree level than an ungated one. Each tap
therefore gets a chain of BUFx4 delay buffers ahead of its input, about 24 ps each, and the buffer next to the tap
takes the size from BUFx2 to BUFx6f that brings the tap's mean arrival closest to its target. This is done after the
tree is built, from the estimated arrivals (``flow/ptr_top/clock_balance.tcl``).

* A ``clk`` tap aims at the mean bank clock pin plus 182 ps, the middle of the bank port registers' insertion
  (174.1 to 189.7 ps at the slow corner, as the top's flow takes it under `Clock latency budget`_).
* An ``axi_clk`` tap aims at the mean arrival of the ``clk`` registers that cross to or from ``axi_clk``.
* Arrivals are compared without the OCV derates, because the bank's insertion is a nominal figure.

The placement estimate at the slow corner, without derates, gave the following insertion delays after the balance
in the tree stage of run record "Make signoff 2", so the top registers are clocked about 585 ps after the clock port.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Point
     - Buffers from the port
     - Arrival (ps)
   * - Bank clock pins
     - 8
     - 399.5 to 404.1
   * - Bank port registers (bank insertion 174.1 to 189.7 ps added)
     - 8 and the bank's tree
     - 576 to 592
   * - Top registers on ``clk``
     - 8, up to 3 tap tree levels, delay buffers and the leaf levels
     - 555.9 to 602.8
   * - Crossing registers on ``axi_clk``
     - 8, delay buffers and the leaf levels
     - 573.0 to 590.1

After routing, the ECO stage can trim the tree on the extracted parasitics (``flow/ptr_top/clock_trim.tcl``). The
trim is switched off (``TOP_ECO_CLOCK_TRIM = 0``): on the top of run record "Make signoff 2" it found all 608 leaves
early, added 1,058 delay buffers, and the round's route kept 320 markers. The touch-up's threshold trim
(``flow/ptr_top/clock_vt_trim.tcl``) only makes branches faster, so the top registers' skew to the bank port
registers rests on the tree stage's estimate, which read them about 20 ps later than extraction does (design
review, T26). When switched on, the trim works as follows.

* Each bank clock pin is delayed to the latest one. When the latest top registers lie more than 20 ps after the
  target, the banks are delayed further, so that the window moves up to them. The 20 ps are the 30 ps of allowed
  skew less half of the bank port registers' own 15.6 ps spread, less 2 ps.
* A leaf buffer or gate whose registers lie more than 5 ps before the target then gets delay buffers ahead of its
  clock input, with the same steps and sizes as the taps.
* The ``axi_clk`` leaves aim at the mean of the crossing ``clk`` registers in the same way.

No part of the tree is made faster. A late leaf therefore keeps its place and sets the others.

Resets
~~~~~~

``rst_n`` (core) and ``axi_rst_n`` (AXI) are asynchronous and active low at the top. Every register has a synchronous
reset or none, because the only scan flop, SDFH, has no asynchronous reset. Each raw reset is sampled by a
``ptr_reset_sync``, with four flops for ``rst_n`` and three for ``axi_rst_n``. The last stage resets the logic and the
stage before it (``early_rst_n``) resets the ready registers, so every ready output is low from the first edge at which
the logic behind it is in reset. The first flop may be metastable and feeds only the second.

``s_axi_bvalid`` and ``s_axi_rvalid`` must be low from the first edge that samples ``axi_rst_n`` low, which no
synchronizer stage gives. Each is its register, reset by the last stage, ANDed with a gate flop that samples the raw
pin together with ``early_rst_n``. The gate may resolve either way at the edge where the pin falls, and at release
``early_rst_n`` holds its input at 0, so a metastable sample never reaches a port.

The core has the extra flop for the AXI gate of core-side transfers (slot commands and counter reads). Its ready
registers run on ``axi_clk``, and an AXI handshake lands two ``clk`` edges after them, so the gate must see the core
reset two ``clk`` edges before the core logic does. It takes the core's second stage, which has settled, and the two
stages after it give the lead.

The top registers the core reset once more at the spine center, and each bank registers it again at its pin. A bank's
logic therefore enters and leaves reset two ``clk`` edges after the top's logic.

The minimum reset length is built up from the stages the reset must pass and the handshake it must clear.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Term
     - ``clk`` cycles
     - Reason
   * - synchronizer
     - 4
     - four flops before the logic
   * - spine and bank pin registers
     - 2
     - the bank logic lags the top
   * - edge at which the bank logic takes reset
     - 1
     - synchronous reset
   * - one ``axi_clk`` period
     - 2
     - the other domain samples the reset once
   * - ``rst_n``, total
     - 9
     -

``axi_rst_n`` needs its own three synchronizer stages and the edge at which the AXI logic takes it, 4 ``axi_clk``
cycles, which is also 8 ``clk`` cycles and covers at least one sample by the core. The clocks must run during a reset.
Each reset's effects are specified in :doc:`interface`.

Scan
~~~~

The design has full scan with clock gating. Each bank has four chains. Top chain k runs through the four chains of
``u_bank{k}`` and then the top's own segment k. The top therefore has eight chains. The RTL joins the bank chains, and
only the top's own flops are stitched after synthesis. ``scan_en`` is held at 0 in functional mode. Clock gates sit
behind ``ptr_clock_gate`` (ICGx1 with its test enable on ``scan_en``), SRAMs behind ``ptr_position_ram`` and
``ptr_limit_ram``, and synchronizers behind ``ptr_reset_sync``. No chain ends on a synchronizer's first stage.

Timing targets
--------------

Every figure is at SS, 0.63 V, 100 C with 5% OCV derates early and late (10% on the macros, whose views are
typical-only), and hold is also checked at FF. The I/O delays are the part of the period used outside the level, and
they keep their fractions of the period at 900 MHz:

* 65% of the ``clk`` period for the order lanes and decisions on the west edge
* 45% for the execution reports on the north edge
* 50% of the ``axi_clk`` period for the AXI4-Lite and status ports on the south edge

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Rule
     - 870 MHz
     - 900 MHz
   * - ``clk`` period
     -
     - 1149.4 ps
     - 1111.1 ps
   * - ``axi_clk`` period
     - twice ``clk``
     - 2298.8 ps
     - 2222.2 ps
   * - ``scan_clk`` period (shift)
     - 100 MHz
     - 10 ns
     - 10 ns
   * - setup uncertainty, ``clk``
     - 3% of the period
     - 34.5 ps
     - 33.4 ps
   * - setup uncertainty, ``axi_clk``
     - 3% of the period
     - 69.0 ps
     - 66.7 ps
   * - hold uncertainty
     -
     - 8 ps
     - 8 ps
   * - latency, order in to decision out
     - at most 13 cycles
     - 10 planned
     - 10 planned
   * - SLVT cells per level
     - at most 28%
     - under 15% planned
     - at most 28%
   * - static IR drop per rail
     - 2.5% in all
     - 0.3% bank, 2.2% top
     - same
   * - ECO instances per master and round
     - at most 3%
     -
     - 1,085 bank, 1,075 top

The constraints round 3% of the period up to the next 0.1 ps, which gives 33.4 ps for ``clk`` at 900 MHz. Sign-off's
900 MHz limits hold 33.3 ps as the least setup uncertainty they accept.

The ECO round check (``scripts/eco_round_check.tcl``) counts the cells that a round touches against the master's
synthesized cells, which are fewer than the routed ones. Its lines in the run records "Bank 900 MHz, ECO round 1" and
"Top 900 MHz, ECO round 1" give 36,198 synthesized cells in the bank and 35,860 at the top, so 3% allows 1,085 and
1,075 cells.

The 65% delays come from the session engine, which finishes its parse in the cycle it hands an order over and launches
each decision in the cycle it arrives. That leaves 35% of the period inside the top for the order and decision ports,
so the lane ingress and decision output registers stand at the west edge next to their pins.

Port budgets
------------

Top ports
~~~~~~~~~

The top's port budgets in picoseconds, with the share left inside, are listed in :doc:`integration`. Each of these
ports meets a register next to its pins, so its inside share holds only a short wire and the port buffer.

Bank ports
~~~~~~~~~~

Every bank input is registered at the bank's pins and every output comes straight from a flop. Each top-to-bank path is
therefore a single wire between two registers. We give the top the larger share because it holds the longer wire and the
fanout of the broadcast.

* Inputs start at the repeater registers at the spine center, x = 413.248 / 2 = 206.6 um. Banks 0, 3, 4 and 7 are
  the farthest. Bank 0 spans x = 5 to 98.3 um, so its middle is at 5 + 93.312 / 2 = 51.7 um, 155.0 um from the
  center. Its pins may stand from 18.7 to 74.6 um along its edge (see `Bank outline`_), which puts the farthest pin
  at x = 5 + 18.7 = 23.7 um, 182.9 um from the center. A pin row of the least width (38.2 um) centered on the bank
  would end at 174 um, but the pin placer may use the whole stretch. The pins face the spine 30 um from its center
  line, so the farthest bank pin is about 183 + 30 = 213 um from the repeaters. Banks 3, 4 and 7 are the same by
  symmetry.
* Outputs start at the result, credit and status flops. The execute pipelines stand beside the limit RAMs, about
  100 um inside the bank from its pins, so the farthest result travels about 100 + 213 = 313 um to the join input.
* Both budgets are 60% of the ``clk`` period outside the bank, 689.6 ps at 870 MHz. The bank keeps 459.8 ps, or
  425.3 ps after uncertainty, for a pin-to-register or register-to-pin path.

The wire delays below use the per-layer resistance and capacitance of the ASAP7 platform (M4 20.3 ohm and 0.189 fF per
um, M6 11.9 ohm and 0.176 fF per um) and are the unbuffered Elmore delay, 0.5 RC for a single segment. On the
two-segment wire the M4 part also charges the M6 part, which gives 2.03 x (18.9 / 2 + 37.5) + 2.53 x 37.5 / 2 = 143 ps.
Even that wire, the longest and unbuffered, takes only about a fifth of the 689.6 ps share. The bank's critical paths
are therefore its own execute cycle and forwarding loop.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 14 12 14

   * - Wire
     - Length
     - Layer
     - R
     - C
     - Delay
   * - center to farthest bank pin
     - 213 um
     - M6
     - 2.5 kohm
     - 37.5 fF
     - 47 ps
   * - execute flop to bank pin
     - 100 um
     - M4
     - 2.0 kohm
     - 19 fF
     - 19 ps
   * - execute flop to join input, unbuffered
     - 313 um
     - M4 and M6
     - 4.6 kohm
     - 56.4 fF
     - 143 ps
   * - west end to center
     - 170 um
     - M6
     - 2.0 kohm
     - 30 fF
     - 30 ps

The bank's budgets must not be tightened at one level without the other.

Floorplan
---------

The outlines were set from the cell counts of the first synthesis and are frozen.

Bank outline
~~~~~~~~~~~~

The height is set by the macro column and the width by the utilization target.

* The macros take 8 x (8.36 x 33.6) + 2 x (16.72 x 42.0) = 2,247.2 + 1,404.5 = 3,651.7 um2.
* Each sub-bank's macros stand in one column along a long edge, sub-bank 0 on the west and sub-bank 1 on the east, in
  the order two register files, the limit RAM, two register files. The column is 4 x 33.6 + 42.0 = 176.4 um long, and
  181 um with about 1.2 um between neighbours.
* The height is 181.44 um, which is 672 rows of 0.27 um. The core leaves two rows free at the north and south edges
  and is 180.36 um high.
* The width was sized for 52% from an earlier synthesis of 37,263 cells (run record "Bank placement and clock tree,
  first run"), which gave 93.312 um. The core of 93.312 x 180.36 = 16,829.8 um2 then holds
  0.52 x 16,829.8 - 3,651.7 = 5,100 um2 of cells at 52%.
* The routed bank has 5,344.2 um2 of cells, so its utilization is (5,344.2 + 3,651.7) / 16,829.8 = 53.5%.

Utilization here counts cells and macros against the core area, without well taps, fill and decaps. The macro columns
are 16.72 um wide at the RAM, which leaves 93.312 - 2 x 16.72 = 59.9 um between them for logic. Macro pins face
inward. Queues, matrix and pending table sit at the pin edge, and the two execute pipelines in the middle beside the
limit RAMs. The bank routes M1 to M5.

The pins are on M5 at the spine edge, which is the south edge of the master, between the two limit RAMs. The pin
placer may use the edge from 2 um east of the west RAM to 2 um west of the east one, 18.7 to 74.6 um from the bank's
west edge (``flow/ptr_bank/pins.tcl``). The bank has 398 pins, 288 inputs and 110 outputs. The inputs are ``clk``,
the five scan inputs (``scan_en``, ``scan_in[3:0]``) and 282 inputs that are registered at the pins, and four of the
outputs are ``scan_out[3:0]``. At every second M5 track (0.096 um) the pins need 38.2 um of the 55.9 um stretch.

Top outline and channels
~~~~~~~~~~~~~~~~~~~~~~~~

* The width is 4 x 93.312 + 3 x 10 (channels) + 2 x 5 (west and east borders) = 413.248 um.
* The height is 2 x 181.44 + 60 (spine) + 2 x 4 (north and south borders) = 430.88 um.
* The die area is 413.248 x 430.88 = 0.178 mm2, of which the banks take 8 x 16,930.5 = 135,444 um2 (76%).

The channels between banks in a row are plain and 10 um wide, within the specification's 12 um. The flow places
each bank on the site grid of the top's rows (``flow/ptr_top/banks.tcl``), so a channel is not exactly 10 um.
The check-targets step measured 9.984 um (run record "Top route 2 (first GDS of the top)"). The channels carry the top's
M5 straps and rails. The center channel, between banks 1 and 2 and between banks 5 and 6, also carries the execution
report and AXI wires to the spine center. The spine's height is set by its wires and not by its cells.

After the top's ECO round, ``make check-targets`` reads a spine utilization of 24.2% of the 23,943.7 um2 of rows
between the bank rows, on the round's extracted database and again after its touch-up (run record "Top ECO 1 (the
rebuilt top's ECO round)"). That leaves room for the sizing and buffers of the 900 MHz ECO rounds. No run record
gives the figure for touch-up B of the run record "Top ECO 2". The 79.6% that the same check reported for the whole
core before the ECO round (run record "Top route 2 (first GDS of the top)") counts the eight banks as macros.

The order and decision ports with the lane ingress and decision registers are at the west end of the spine. The
repeaters, join unit and AXI slave are at the center. The execution-report pins are on the north edge above the center
channel and the AXI and status pins on the south edge below it. Clocks, resets and test pins are on the west edge. The
top routes to M7, over the banks on M6 and M7.

Spine wiring
~~~~~~~~~~~~

The worst cut of the spine is just west of the center, where the wires of banks 0, 1, 4 and 5 and the west-end traffic
pass together. The widths are those of the bank ports at 12 pending entries.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Group
     - Each
     - At the cut
   * - broadcast bus to the banks (legs 144, reports 31, maintenance 76)
     - 251
     - 251
   * - per bank, inward (leg valid 4, report valid 1, verdicts 24, maintenance valid 1, reset 1)
     - 31
     - 124
   * - per bank, outward (results 30, credits 6, status 4, maintenance response 66)
     - 106
     - 424
   * - per bank, scan into and out of the bank
     - 2
     - 8
   * - legs from the west end to the center (data 144, valid 32)
     - 176
     - 176
   * - decisions to the west end (2 x 12), credits of banks 2, 3, 6 and 7 (4 x 6), kill and reorder frees
     -
     - 53
   * - total
     -
     - 1,036

The spine offers 60 / 0.048 = 1,250 M4 tracks and 60 / 0.064 = 938 M6 tracks, 2,188 in all. About half is left for long
wires after the supply straps and the local routing of the top's cells. The 60 um spine therefore just holds the 1,036
wires. If it congests, the M6 tracks over the banks' pin edges are the reserve. The maintenance response (66 bits from
every bank) is the largest single group.

Edge pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Edge
     - Pins
     - Count
     - Room
   * - west
     - ``ord0_*``, ``ord1_*`` (2 x 130), ``dec0_*``, ``dec1_*`` (2 x 33), clocks, resets, scan (21)
     - 347
     - 624 slots in the 60 um spine on M4 and M6 at every fourth and third track
   * - north
     - ``exe_*``
     - 98
     - 182 slots over the 10 um center channel on M5 and M7 at every second track
   * - south
     - ``s_axi_*`` (114), ``sts_*`` (2)
     - 116
     - 182 slots, as on the north edge

The north and south pins can spread onto M7 over the neighbouring banks if the channel straps take too many tracks.

Power
-----

Grid
~~~~

* The bank has M1 and M2 rails and M5 straps at about 3 um pitch. The straps reach the macros' M4 rails and are the
  bank's supply pins.
* The top has M1 and M2 rails and M5 straps in the spine and channels for its own cells. Above them M6, M7, M8 and M9
  run over everything and are joined to the bank straps by V5.
* The VDD and VSS bumps alternate on M9 at about 35 um, so the bumps of one rail are 35 x 1.41 = 49.5 um apart. They are
  placed over the channels as well as over the banks. ``flow/ptr_top/power_sources.toml``, which sign-off reads as
  the top's ``power.sources``, lists the strap points under each bump pad.

IR-drop split
~~~~~~~~~~~~~

The 2.5% per rail is shared between the two levels, because their drops add. The bank gets 0.3% and the top 2.2%.
The bank's own drop is small because its M5 straps are 3 um apart. The top, whose path from the bumps through M9 down
to the bank straps is the long one, gets the rest of the budget. Sign-off judges the drop at SS, 0.63 V, and measures
the following (run record "Make signoff 2 (top rebuilt from its tree, bank 900 MHz rounds)", section "Power and IR
drop at SS").

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - VDD
     - VSS
     - Limit
   * - bank, 870 MHz
     - 0.24%
     - 0.26%
     - 0.3%
   * - top, routed, before its ECO round
     - 2.09%
     - 1.80%
     - 2.2%

* The budget per rail is 2.5% of 0.63 V = 15.75 mV. The bank's 0.3% is 1.89 mV and the top's 2.2% is 13.86 mV.
* A bank draws 10 macros x 2 mW = 20 mW, plus 5.7 mW of logic in the bank's workload run. That is 25.7 mW on
  0.0169 mm2, or 1.5 W/mm2 and 40.8 mA at 0.63 V.
* In the bank a cell is at most 1.5 um from a strap. A row rail carries 40.8 mA x 0.27 / 16,830 um2 = 0.65 uA/um, and
  over a 3 um span fed from both ends at 46 ohm/um on M2 it drops 0.65 uA x 46 x 9 / 8 = 0.03 mV. The via stack from
  M1 to M5 (about 63 ohm for one cut) carries 3 um of row, 2.0 uA, for 0.12 mV.
* The bank path is therefore well inside its 1.89 mV. The strap segments between V5 vias and the macros' own rails are
  not in this estimate, and the measured 1.54 mV on VDD and 1.65 mV on VSS include them (run record "Make signoff 1
  (both levels from an empty build folder)").
* The top carries 8 x 40.8 mA of banks plus 15 mA for its own cells (9.7 mW of logic in the top's sign-off run before
  its ECO round), 342 mA in all. The bump plan has 11 columns and 11 rows of pads, 60 for VDD and 61 for VSS, so each
  VDD bump carries about 5.7 mA. The top's 13.86 mV then allows an effective 2.4 ohm from a bump to the farthest strap
  it feeds.
* Every channel has a macro column on each side, about 2 x 10 mW in a stripe under 45 um wide. This is why bumps are
  placed over the channels too.

Static IR is run on one bank and on the top, with the macro currents where the macros are. Where a run and an
estimate here differ, the run counts.

900 MHz revision
----------------

The period shrinks by 38.3 ps, from 1149.4 ps to 1111.1 ps, and the setup uncertainty from 34.5 ps to 33.4 ps. Every
path must therefore gain about 37 ps. The ECO rounds work on the routed 870 MHz databases with logic, pins, SRAM
placement, power grid and clock tree frozen. They use sizing, Vt swaps, buffering and legal moves, touch at most 3% of
the instances of each master per round, and each round is proved equivalent to the frozen RTL. A bank ECO changes the
master and so all eight copies.

To leave room, the 870 MHz closure keeps SLVT under 15% and leaves whitespace near the critical paths (broadcast,
return and forwarding loop). Its ECO rounds repair setup with a margin of 30 ps in the bank and 20 ps at the top
(``BANK_ECO_SETUP_MARGIN`` in the Makefile, ``TOP_ECO_SETUP_MARGIN`` in ``flow/ptr_top/top.mk``). The 870 MHz sign-off
runs read +9.2 ps in the bank of the current RTL and +13.0 ps at the top of the earlier RTL (``runs/signoff.csv``, run
records "Layout repairs 6" and "Top ECO 2"). The 900 MHz rounds must therefore gain about 28 ps in the bank and 24 ps
at the top. SLVT stood at 9.72% of the bank's cells and 5.19% of the top's before their first 900 MHz rounds (run
records "Bank 900 MHz, ECO round 1" and "Top 900 MHz, ECO round 1").


Verification
------------

The specification and a Python reference model come before the RTL. Three small Murphi models in ``model/`` run
before the join and pipeline RTL: one of the join protocol with its pending-entry grants, one of the command
handshake between ``clk`` and ``axi_clk`` under each reset, and one of a sub-bank pipeline cycle by cycle with its
forwarding, fills and releases. They are described in :doc:`models`.

The top testbench is self-checking and written from the specification by someone other than the RTL's author. The
banks are tested where they stand, by the top's testbench. Its runs report these figures against the rates under
`Throughput`_ and the latency bound.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured on
   * - ``orders_per_cycle``
     - sustained workload, both lanes, spreads included, legs in different sub-banks
   * - ``same_slot_legs_per_cycle``
     - back-to-back legs on one slot
   * - ``uncontended_latency_cycles``
     - largest latency with no contention, counted as under `Latency`_
