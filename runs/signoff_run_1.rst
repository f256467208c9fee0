Make signoff 1 (both levels from an empty build folder)
=======================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` from an empty ``build/``, started at ``6e326a2``. Later commits changed
only documents and run records while it ran. The bank's lane and the top's lane ran side by side, the bank at 8
threads and the top at 7, on the bank's released views (``views/ptr_bank``). RTL ``8bd3301`` with the two changes
listed in the README (section "RTL freeze").

Bank
----

The bank repeated bank_rebuild_3 exactly, for the fourth build in a row. Its views came out equal to the released
ones, and the same sign-off figures were written, so ``runs/signoff.csv`` did not change::

    figures: ... power_mw=69.081 period_ns=1.1494 setup_slack_ns=0.010081 hold_slack_ns=0.009614 timed_endpoints=20040 ...
    SIGNOFF PASS ptr_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

The build took 3 h 35 min to its views, and sign-off took 16 minutes.

We also ran sign-off's power and ir checks on the same database with ``[power] corner = "SS"`` (a configuration of
one run that includes ``signoff/ptr_bank.toml``), because the requirements give the IR limit at SS, 0.63 V, while
sign-off judges at the typical corner by default::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD  0.24413 % (at most 0.3), 1.54 mV
    drop/VSS  0.26143 % (at most 0.3), 1.65 mV
    figures: power_mw=69.12

The bank meets its 0.3% at SS as well. Its power at SS (69.12 mW) equals that at TT to within 0.1%, because 63.4 mW
of it is what the SRAMs' typical-only views state, so the figure is an estimate.

Top
---

Synthesis gave 35,868 cells. Global routing ended with no overflow (M2 to M4 at 18 to 19%), and its repair took setup
from -45.9 ps to +30.1 ps on the estimate. Hold repair stopped at -8.5 ps (RSZ-0064) on the ingress registers that
the order ports reach through the valid fanout. The detailed route converged in nine iterations (28,353, 7,712,
6,703, 508, 48, 9, 5, 5, then 0 violations) in 1 h 48 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Slew misses
     - Router markers
   * - Global route (estimate)
     - +19.8
     - -8.4
     - 0
     -
   * - Final report (extracted)
     - -5.0
     - -6.6
     - 27 (scan enable of the execution-report ingress, up to 352 ps)
     - 0
   * - ECO round
     - +23.1 after repair
     - -10.7 after repair
     - 17 nets buffered
     - 855
   * - Touch-up
     - +6.0 after repair
     - +2.2 after repair, -1.5 on the extraction
     - 44 nets buffered
     - not finished

The ECO round changed or added 226 cells (four resized, 201 hold buffers, 21 slew buffers) and rerouted 449 nets.
The router stopped on a pin with no access point in its third iteration::

    [ERROR DRT-1231] Pin u_join.g_lane\[0\].u_store.g_entry\[2\].entry_reason\[2\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0955] No access point on ...; its instance's nets are routed again.

The second attempt started from the first one's wires and ended after its 64 iterations with 855 markers, unchanged
from the sixth iteration on. 784 of them are metal spacing on M1 and M2 between the clock tree's nets (the gated
clocks of the decision and join entries and the root nets below the taps) and the rails, clustered at the west end of
the spine where the hold buffers went. The stage still wrote its database, since the flow read no marker count.

The touch-up's clock trim took the top registers' skew to the bank port registers from 40.3 ps to 33.5 ps, over the
30 ps of the plan, and left the crossing registers at 28.1 ps::

    [INFO FLW-0993] Clock Vt trim, after: bank clock pins 322.3 to 326.1 ps, top registers 487.5 to 529.9 ps, skew to the bank port registers 33.5 ps.
    [INFO FLW-0994] Clock Vt trim, after: clk crossing registers 499.0 to 518.6 ps, axi_clk registers 490.5 to 500.5 ps, skew 28.1 ps.

Its detailed route started from the round's 855 markers and read 1,836 after its first iteration.

Cause of the hold buffers
-------------------------

The hold misses sit at the ingress registers of the order lanes, at the west end of the spine. On the routed
database the clock reaches them late. At FF, the level-2 buffer of the ``clk_tap0_registers`` tree drives 17 leaf
buffers (51.2 fF), and the wire to the farthest of them adds 34.1 ps at a slew of 103 ps, although that leaf buffer
stands only 7.5 um from its driver::

    17   51.23   14.49   19.58  306.70 ^ clkbuf_2_1__f_clk_tap0_registers_out/Y (BUFx24_ASAP7_75t_L)
               103.31   34.12  340.83 ^ clkbuf_leaf_11_clk_tap0_registers_out/A (BUFx24_ASAP7_75t_L)

On the global-route estimate the same pin read 120 ps and 39.7 ps, and the ingress register behind it was clocked
81 ps after the mean arrival (321.8 ps) that the order inputs' delays refer to, so the inputs' minimum delay of 0
left hold 8.4 ps short through about 85 ps of logic. The round's 201 hold buffers went there, beside the gated
clocks of the decision and join entries, and the markers are at the same place. Clock nets route on M4 to M7
(``MIN_CLK_ROUTING_LAYER``), so the delay comes from the net's shape and its 17 loads rather than from the lower
layers. This tree and its fanout have not been changed yet.

Fix
---

The ECO route now reads the marker report after each attempt. The signal nets at the markers lose their wires and
are routed again, up to five attempts, and markers left after the last one fail the stage (``flow/common/eco_route.tcl``).
On the round's database, the report's 855 markers name 426 signal nets, each found in the database by the new
procedure.

Not run or not finished
-----------------------

The touch-up's route read 1,836, 544, 2,397 and 1,045 markers after its first four iterations, and we stopped it
after 1 h 57 min, because it started from the round's markers with the old route and could not reach sign-off in the
time left. ``make signoff`` therefore skipped the top's sign-off, check-targets, flat timing, scan shift, the 900 MHz
top and the hand-off. The four-state reset run passed::

    XCHECK PASS: 12 control outputs known in 851 cycles from edge 7, release at 9, 30 decisions

The bank's 900 MHz rounds reached their views. The ECO route's change, merged while they ran, made the 900 MHz
sign-off step route round 1 again, because that stage keys on the script, and that step had not ended when this
record was written.

We then ran the new route's step on the round's database by hand, in a flow variant of its own: the 426 nets at the
855 markers lost their wires and were routed again. Its first iteration ended with 2,640 markers, about as many as
the round's own retry (2,630), and we stopped the run there. Routing the nets at the markers
again does not by itself clear them, which points at the crowding of hold buffers and gated clocks at the west end
(design review T24) as the cause. The new route still turns such a result into a failed stage instead of a database
with markers.
