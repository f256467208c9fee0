santolina-ptr integration
=========================

The block is handed over as one hard macro, ``ptr_top``, which contains eight placed copies of the hardened partition
``ptr_bank``. The die is 413.248 x 430.880 um. The block uses M1 to M9, routes its signals up to M7 and takes its supply
from bumps on M9. Each of the two revisions, 870 MHz and 900 MHz, is delivered with its own set of views.

Views
-----

``make handoff`` writes the views of both levels and both revisions from the routed databases that the flow has left
in the build, which are not committed. ``make handoff-bank-870``, ``handoff-top-870``, ``handoff-bank-900`` and
``handoff-top-900`` write one set each, and a set whose database or constraints are missing fails with their names.
The files of one set are in ``build/handoff/REVISION/LEVEL``.

The 900 MHz top's set has not been built yet (run record "Top 900 MHz, ECO round 1"). The bank's LEF and Liberty
views at 870 MHz are committed in ``views/ptr_bank``, released from the bank of the current RTL that signed off at
``d800916`` (run record "Layout repairs 6"). No run record names the commits of the other sets.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Notes
   * - GDS
     - ``LEVEL.gds``
     - the top's GDS contains the banks
   * - LEF
     - ``LEVEL.lef``
     - abstract with outline, pins and routing obstructions
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model, one corner written per session
   * - Verilog netlist
     - ``LEVEL.v``
     - final netlist after scan insertion and the ECO round. The top's netlist instantiates ``ptr_bank``
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - a bank's SPEF is read with ``-path`` of each instance
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - one file per mode

We write each Liberty view in a session with one corner loaded and from an SDC that creates the clocks and nothing else.
With several corners loaded the fast view would get the slow clock-to-output and hide hold misses. A driving cell on the
clock port would add its delay to every arc. The top's view is a timing model of the whole top with the bank's hand-off
view of the same corner and revision loaded. The views carry no derates, which the chip applies. No arc passes an
SRAM, because every port of both levels meets a register next to it. An SRAM's typical-only view is timed with a 10%
derate inside each level.

Each view also carries the limits of its ports. An output's maximum capacitance is the load of the level's output
budget, and an input's maximum transition is the largest slew at the pin, in 10 ps steps up to the library's 320 ps,
at which every cell behind the pin stays within 320 ps on the level's extracted wire.

The SPEF files of the three corners are the same extraction. The ASAP7 platform has one set of extraction rules with a
single process corner, and sign-off extracts each layout once and times the slow, typical and fast corners on that
one file. The flow's final extraction uses the same rules and via resistances, and at both levels it equals
sign-off's line for line apart from its date. What differs between the corners is only the cell and macro views that
the SPEF is read with.

The SDC of each mode is written by the timer from the committed constraints on the routed database at the slow
corner. The committed files count port delays from the clock register whose arrival lies nearest the mean of all
registers, and only the routed database can name that register. The written files name its clock pin as the reference
pin, so they need no project script. Sign-off reads the committed files at each corner, and at the
fast corner it may name another register near the mean. The written files keep no comments. The reason for each
exception is found in the committed constraints.

The bank's LEF is a rectangle of 93.312 x 181.44 um that blocks M1 to M5. Its signal pins are on M5 near the middle of
its south edge, and its supply pins are the M5 straps, which the top joins from M6 by V5. Banks 0 to 3 are placed as
drawn and banks 4 to 7 mirrored about the X axis, so the pins of both rows face the spine. The top routes over the
banks on M6 and M7.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Port
     - 870 MHz
     - 900 MHz
     - Relation
   * - ``clk``
     - ``clk``
     - 1149.4 ps
     - 1111.1 ps
     - core clock
   * - ``axi_clk``
     - ``axi_clk``
     - 2298.8 ps
     - 2222.2 ps
     - half of ``clk``, synchronous, rising edges aligned with every other ``clk`` rising edge
   * - ``scan_clk``
     - both clock ports
     - 10 ns
     - 10 ns
     - shift mode only

``clk`` and ``axi_clk`` are timed together, with no clock groups and no synchronizers between them, so the chip must
deliver them from one source with their phase kept. The block accepts up to 20 ps of skew between the two clock pins,
either pin first, in the functional mode of both revisions and in shift mode, where ``scan_clk`` drives both pins.
Its constraints time every crossing between the two trees against that skew. In functional mode it is clock
uncertainty between the two clocks, added to the capture clock's own setup uncertainty and to the 8 ps of hold. In
shift mode it is added to the setup and hold uncertainty of ``scan_clk``, so that every shift path takes it, not only
those between the two trees. Inside the block, ``axi_clk`` is balanced to ``clk`` at the
registers that cross between them.

The bank's insertion delay at its port registers is held to about 200 ps at the slow corner, and its figures are given
under `Bank port budgets`_. The top balances its own registers to the bank port registers within 30 ps. Port budgets
count from the mean clock arrival at the port registers, so the chip sees the block's insertion delay as clock latency
only. The top's Liberty view carries its own insertion delay inside its setup, hold and clock-to-output arcs, and it
carries no clock tree path figures, because the timer wrote a minimum above the maximum there. The insertion that the
chip may use to balance its clock is the one at the top's own registers, which the view writer prints for each clock,
revision and corner. The current top has not been laid out yet, so no figure is given here.

Pins
----

The pins of the top are on three edges, on the layers of those edges. Supply comes only from the M9 bump pads.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Edge
     - Pins
     - Count
     - Layers
   * - west
     - ``ord0_*`` and ``dec0_*`` in the upper part of the spine end, ``ord1_*`` and ``dec1_*`` in the lower part, and
       ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` between them, within
       4 um of the spine center line
     - 347
     - M4, M6
   * - north
     - ``exe_*``, over the center channel between banks 1 and 2
     - 98
     - M5, M7
   * - south
     - ``s_axi_*`` and ``sts_*``, under the center channel between banks 5 and 6
     - 116
     - M5, M7

Top port budgets
----------------

The outside delay is the part of the period that the chip uses, for inputs and for outputs alike. Minimum delays are
0. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock and share
     - 870 MHz
     - 900 MHz
   * - ``ord0_*``, ``ord1_*``, ``dec0_*``, ``dec1_*`` (west)
     - 65% of ``clk``
     - 747.1 ps
     - 722.2 ps
   * - ``exe_*`` (north)
     - 45% of ``clk``
     - 517.2 ps
     - 500.0 ps
   * - ``s_axi_*``, ``sts_*`` (south)
     - 50% of ``axi_clk``
     - 1149.4 ps
     - 1111.1 ps
   * - ``scan_in``, ``scan_out``, ``scan_en`` in ``func``
     - 50% of ``clk``
     - 574.7 ps
     - 555.6 ps
   * - every port except clocks and resets in ``shift``
     - 50% of ``scan_clk``
     - 5 ns
     - 5 ns

The share left inside the top after the setup uncertainty of 3% of the period is as follows:

* 367.8 ps (355.5 ps at 900 MHz) for the order and decision ports
* 597.7 ps (577.7 ps) for the reports
* 1080.4 ps (1044.4 ps) for the AXI and status ports

Each of these ports meets a register next to its pins.

``rst_n`` and ``axi_rst_n`` are asynchronous. Their paths to the synchronizers are bounded at 1.0 ns and have no hold
check. ``scan_en`` is held at 0 in ``func``.

Bank port budgets
-----------------

Every bank input is registered at the bank's pins and every output comes straight from a flop, so each path across the
bank's edge runs from a top register to a bank register or back. The bank's SDC gives the top 60% of the ``clk`` period
on each side, as derived in :doc:`plan` (section "Port budgets"). We measure the slack by flat timing, with both final
netlists linked and every SPEF read, through each bank pin over the eight copies. It is taken without clock
reconvergence credit. Where the bank and top trees share a trunk, it therefore reads lower than a path report by the
trunk's spread between late and early delay. On top_eco_1 (attempt 2, the ECO round of top_route_4) that is 24.3 ps
at the slow corner, for setup and hold alike, a figure that no run record keeps. The 870 MHz slacks below come from
flat timing on touch-up B of run record "Top ECO 2" (``119bcbc``), with each net across a bank pin read as one
network. That record keeps only the worst slacks, not the figures per port. The top of ``119bcbc`` was built before
the views carried port limits, so these slacks will change with the rebuilt top. The 900 MHz slacks are not measured
yet, because flat timing has not run at 900 MHz, and a "-" marks them. After ``make flat-timing`` and
``make flat-timing-900``, ``make handoff-port-budgets`` prints the tables again into
``build/handoff/port_budgets.rst``. Until then, ``make handoff-port-budgets BUDGET_BOUNDARY_900=`` prints them with the
900 MHz slacks left out.

The bank's own sign-off drives each input from a BUFx2 and loads each output with 5 fF. Its views carry these
budgets as port limits (see `Views`_), and the top meets each output's 5 fF with a buffer next to the bank pin. On
the top built before the views carried the limits, flat timing read slews up to 669 ps at the first top cell on 123
nets that bank outputs drive over 60 to 75 um of top wire. It read up to 373 ps at ten input buffers just inside bank
pins.

The tables below are generated by ``scripts/port_budgets.py`` from the bank's functional constraints
(``constraints/ptr_bank_func.sdc``, ``constraints/ptr_bank_func_900.sdc``), its Liberty views and the boundary reports
of flat timing (slow func and fast func at 870 MHz). A delay is the part of the ``clk`` period that the top uses outside
the bank. A slack is the worst over the eight bank copies and every bit of the group, in ps, and "no path" marks a port
that no timed path crosses in this mode.

.. list-table:: Bank inputs
   :header-rows: 1

   * - Ports
     - Delay, 870 MHz
     - Delay, 900 MHz
     - Setup slack, 870 MHz
     - Hold slack, 870 MHz
     - Setup slack, 900 MHz
     - Hold slack, 900 MHz
   * - ``exe_data[30:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 474.6
     - 68.0
     - -
     - -
   * - ``exe_valid``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 612.8
     - 30.8
     - -
     - -
   * - ``leg_data[143:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 319.4
     - 32.5
     - -
     - -
   * - ``leg_valid[3:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 587.7
     - 32.2
     - -
     - -
   * - ``maint_data[63:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 439.6
     - 44.4
     - -
     - -
   * - ``maint_op[2:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 493.2
     - 41.7
     - -
     - -
   * - ``maint_row[7:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 513.2
     - 80.5
     - -
     - -
   * - ``maint_sub_bank``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 565.2
     - 89.0
     - -
     - -
   * - ``maint_valid``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 620.3
     - 48.1
     - -
     - -
   * - ``rst_n``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 489.2
     - 94.8
     - -
     - -
   * - ``scan_en``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - no path
     - no path
     - -
     - -
   * - ``scan_in[3:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 12.3
     - 11.2
     - -
     - -
   * - ``verdict_commit[11:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 685.3
     - 28.9
     - -
     - -
   * - ``verdict_release[11:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 628.2
     - 18.5
     - -
     - -

.. list-table:: Bank outputs
   :header-rows: 1

   * - Ports
     - Delay, 870 MHz
     - Delay, 900 MHz
     - Setup slack, 870 MHz
     - Hold slack, 870 MHz
     - Setup slack, 900 MHz
     - Hold slack, 900 MHz
   * - ``credit_exe[1:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 533.4
     - 42.2
     - -
     - -
   * - ``credit_lane0[1:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 570.2
     - 12.0
     - -
     - -
   * - ``credit_lane1[1:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 551.1
     - 38.9
     - -
     - -
   * - ``maint_resp_data[63:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 413.9
     - 68.3
     - -
     - -
   * - ``maint_resp_last``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 524.4
     - 89.6
     - -
     - -
   * - ``maint_resp_valid``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 302.6
     - 98.9
     - -
     - -
   * - ``result_data[27:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 3.1
     - 31.5
     - -
     - -
   * - ``result_valid[1:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 69.7
     - 118.2
     - -
     - -
   * - ``scan_out[3:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 572.4
     - 82.7
     - -
     - -
   * - ``status_event[3:0]``
     - 689.6 ps (60%)
     - 666.7 ps (60%)
     - 557.6
     - 69.3
     - -
     - -

.. list-table:: Clock latency at clk in the bank views (ps)
   :header-rows: 1

   * - Revision
     - slow
     - typical
     - fast
   * - 870 MHz
     - 163.2 to 226.4
     - 126.9 to 177.6
     - 107.1 to 151.2
   * - 900 MHz (bank of the earlier RTL, 0584512)
     - 154.6 to 213.0
     - 121.5 to 165.0
     - 102.8 to 139.1

The minimum and maximum clock tree path of the Liberty view span every register of the bank. The top balances to the
port registers alone, which lie in a narrower range. Its clock tree and touch-up take their insertion at the slow
corner as 209.0 to 226.1 ps and aim at 218 ps, the mean over those registers (``BANK_PORT_INSERTION`` in
``flow/ptr_top/cts.mk``, ``TOP_TOUCHUP_BANK_PORT_INSERTION`` in ``flow/ptr_top/top.mk``). The bank's check-targets
measures this range and fails when it differs from those settings. On the released 870 MHz bank, ``make
top-bank-insertion`` read 210.7 to 226.1 ps at the 282 input port registers and 209.0 to 223.2 ps at the 106 output
port registers, mean 217.9 ps (run record "Layout repairs 6"); check-targets has not run on it. No run record gives it
for the 900 MHz bank.

Reset and bring-up
------------------

Both resets may be asserted and released at any time relative to the clocks, and both clocks must run while either is
low. The minimum lengths are 9 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for ``axi_rst_n``. What each
reset does alone and together is specified in :doc:`interface`.

At power-up software brings the engine into service as follows:

#. Hold ``rst_n`` and ``axi_rst_n`` low for at least their minimum lengths with both clocks running, then release them.
#. Wait until ``STATUS[0]`` reads 0.
#. Load the limits and then the positions of every slot in use (``SLOT_CMD`` commands 1 and 3).
#. Clear ``ALARM``.
#. Write 0 to ``CONTROL`` to clear kill. Orders taken after the write response are checked against the loaded slots.

Because either reset sets the kill switch, the engine rejects every order with ``KILLED`` until step 5. After a core
reset alone the positions are invalid and software repeats steps 2 to 5. After an AXI reset alone the core keeps its
state, and software only clears kill again. Outstanding AXI transactions are dropped by an AXI reset, so
the AXI master must be reset with the slave.

Scan
----

The block has full scan with SDFH flops and eight chains, shifted by ``scan_clk`` on both clock ports with ``scan_en``
high. Clock gates pass the clock while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Path
   * - k = 0 to 7
     - ``scan_in[k]``, ``u_bank{k}`` chains 0, 1, 2 and 3, the top's segment k, ``scan_out[k]``

The RTL joins ``scan_in[k]`` and the four chains of ``u_bank{k}``, so every bank pin keeps its RTL net and the
netlist after layout stays equivalent to the synthesized one. The flow stitches only the top's own flops, after the
first global placement, between chain 3 of ``u_bank{k}`` and ``scan_out[k]``. The top flops are split into four
columns of equal count from west to east, and each column into a north and a south half (north for chains 0 to 3,
south for 4 to 7). Chain k takes bank k because banks and columns are both counted from west to east. The last
scan output of each bank then lies at most 17 um from its segment's column, and no two of these links cross.
Each segment runs east to west, so it ends near the scan pins on the west edge. The split follows the first
placement, and the placement that follows moves some flops across the middle of the spine.

Each bank chain holds 1,131 or 1,132 flops and each top segment 697 or 698. A top chain is therefore 5,222 or 5,223
flops long and a load takes about 52 us at 100 MHz. The scan shift simulation measures these lengths on the netlists.
SDFH has only an inverting output. A chain may therefore invert its data, and the pattern tool must take each chain's
polarity from the netlist. The reset synchronizers are in the chains, but no chain ends on a synchronizer's first
stage.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner, where sign-off judges static IR. The IR
figures assume the bump plan in ``flow/ptr_top/power_sources.toml``, which sign-off reads as the top's
``power.sources`` list and ``make top-power-sources`` writes from the floorplan. The chip must place its bumps there.
Each entry of the list is one source point on an M9 strap of its rail under a bump pad, written as the layer and the x
and y position in um (``["M9", 41.000, 69.460]``).

* The pads are 16 x 16 um on M9. They stand in 11 columns at a third of the bank pitch (34.4 um), with one column
  over every channel, and in 11 rows 35 um apart about the spine center.
* VDD and VSS alternate along both columns and rows, so each rail's nearest bumps lie on the diagonal, about 49 um
  apart. There are 60 VDD and 61 VSS pads.
* Under each pad the list has three points 6 um apart along every M9 strap of the pad's rail that the pad covers. The
  straps of one rail are 6 um apart, so a pad covers two or three of them and has six or nine points, 456 for VDD and
  483 for VSS in all.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value
     - Basis
   * - bank power
     - 25.7 mW
     - ten SRAMs at 2 mW each, as the specification takes for IR, and 5.7 mW of logic from the bank's workload run
   * - block supply current
     - about 342 mA
     - eight banks at 40.8 mA and about 15 mA for the top's own cells
   * - static IR drop, bank
     - 0.24% VDD, 0.26% VSS at SS (limit 0.3%)
     - bank sign-off at 870 MHz (run record "Make signoff 2 (top rebuilt from its tree, bank 900 MHz rounds)")
   * - static IR drop, top
     - 2.09% VDD, 1.80% VSS at SS (limit 2.2%)
     - top sign-off on the routed top before its ECO round (same run record)

The whole sign-off of the same top after its ECO round and touch-up read the same two figures (same run record).

The specification's 2.5% per rail is shared between the levels, because their drops add, and it counts from the bump
pads. Any drop in the package and the chip's bump connections comes on top of it.

Revisions
---------

The 900 MHz revision is reached from the routed 870 MHz databases by timing ECO rounds, and it is used only once the
session engine is approved for its own speed-up. The following stay as they are in the 870 MHz revision:

* the outline, the pins and their positions, so the LEF of each level keeps its outline and pins
* the logic function, which each round proves equivalent to the frozen RTL, the scan chains and their lengths, and the
  reset lengths in cycles
* the SRAM placement, the power grid and bump plan, and the clock tree, so the clock latency budget still holds

What changes:

* ``clk`` goes from 1149.4 to 1111.1 ps and ``axi_clk`` from 2298.8 to 2222.2 ps. Every port delay keeps its share of
  the period, and the setup uncertainty stays 3% of the period.
* Cells are resized, swapped to another threshold voltage, buffered or moved, on at most 3% of the instances of each
  master in a round. The netlist, GDS, Liberty and SPEF of each level therefore differ between the revisions, and the
  two sets of views must never be mixed.
