Bank 900 MHz, ECO round 1
=========================

Run: ``make bank900-round1`` at 8 threads on the routed and signed-off 870 MHz bank (``build/ptr_bank/final.*``,
bank_rebuild_1), with ``constraints/ptr_bank_func_900.sdc``. The round and its check are in
``flow/ptr_bank_900``, and sign-off uses ``signoff/ptr_bank_eco.toml``. Setup stays short after the round, so round
2 starts from its database (bank_900_round_2).

The 870 MHz database at 900 MHz
-------------------------------

The 900 MHz constraints read the 870 MHz file and set again the period (1111.1 ps), the setup uncertainty (33.4
ps, 3% of the period rounded up) and the port delays at 60% of the new period. ``write_sdc`` showed one delay per port and mode, 666.66 ps for
every maximum. Timed on the 870 MHz extraction, the same session that gives +10.1 ps at 870 MHz (as sign-off does)
gives at 900 MHz (the minimum here is at SS)::

    worst slack max -27.12
    worst slack min 24.89
    tns max -2508.2

233 endpoints miss at SS, in four groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - ``execute_position`` (same-slot forwarding loop)
     - 77
   * - ``u_maint.read_rest`` and ``u_maint.response_data`` (maintenance read)
     - 114
   * - clock-gate enables of the lane and report queues
     - 24
   * - other queue registers
     - 18

Hold at FF is +9.6 ps, as at 870 MHz, since no hold constraint depends on the period. The worst paths run from the
register files and from the ``read_upper`` pair select through the read-data mux, mostly on SLVT cells already.
A trial with threshold swaps alone on the extraction ended at -5.9 ps after 658 swaps, so the round also upsizes.

What the round does
-------------------

- ``round_1.tcl`` reads the start database and its extraction for both corners and estimates no parasitics, so that
  resized cells are timed on their own routed wires. It repairs setup with threshold swaps and upsizing, with a
  margin of 15 ps and registers held, and writes the changes as a list.
- ``apply.tcl`` applies the list to the routed database. Threshold swaps keep their wires. Resized cells are
  legalized with every other cell locked, and only their nets are routed again.
- The hand edit of the round (``read_select_split.tcl``) splits the widest net under each sub-bank's
  ``read_upper`` flop, described below.
- ``touch_up.tcl`` extracts the rerouted database, swaps the two ``read_upper`` flops to SLVT, and chooses
  threshold swaps on the new extraction with a margin of 5 ps. The 870 MHz round's own ``eco_vt_apply.tcl`` applies
  them without touching a wire.
- ``scripts/eco_round_check.tcl`` compares the result with the start database.

The sizing pass left 8 endpoints short, every one of them behind the select net of sub-bank 1::

    [INFO RSZ-0051] Resized 988 instances: 153 up, 0 up match, 0 down, 835 VT
    worst slack max -13.58
         2    5.14   64.76   87.76  331.66 v .../u_positions.read_upper$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        91   73.08   28.70   73.55  438.87 v place10419/Y (BUFx24_ASAP7_75t_SL)
         2    1.92   23.14  137.19  576.07 v _55191_/Y (AND2x4_ASAP7_75t_SL)

That net has 91 loads over 28 um of the column, and the far ones see over 100 ps of wire on the extraction. Upsizing
its driver gained nothing. The placement estimate put the same paths at +37 ps and the global-route estimate at +5
ps, so neither could judge a fix. The split moves the half of the loads farthest from the driver behind a new
BUFx6f at their centre, in both sub-banks (46 of 91 and 33 of 66 loads).

Detailed routing of the 403 touched nets converged to no violations in 35 minutes (2,719, 501, 109, 15, 9, then 0)
with a peak of 17.7 GB. On the new extraction the select paths came out at +23.7 ps, and the worst path moved to a
register-file read into ``u_maint.read_rest[36]``, whose cells were all SLVT already. The touch-up swapped 57 more
cells::

    worst slack max -11.64
    [INFO RSZ-0051] Resized 57 instances: 0 up, 0 up match, 0 down, 57 VT
    worst slack max -9.50

Results
-------

The round check::

    eco round: touched 986 cells, 2.72% of the 36198 synthesized cells (limit 3.0%)
    eco round: SLVT 3995 of 41103 cells before (9.72%), 4853 of 41105 after (11.81%, limit 28.0%)
    eco round: 10 macros compared
    eco round: 68203 supply shapes before, 68203 after
    eco round check: PASS

Sign-off on the round's database, with the timing, logic and record groups only (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz database at 900 MHz
     - Round 1
   * - Setup, func SS
     - -27.1 (233 endpoints, own session)
     - -9.5 (5 of 9,910 endpoints, TNS -15.3)
   * - Hold, FF
     - +9.6
     - +9.7
   * - Cells touched
     -
     - 986 (2 added, 140 resized, 844 threshold swaps)
   * - SLVT share
     - 9.72%
     - 11.81%

Equiv, rtl, frozen (logic, ports, pins, pin order, outline and clock tree, against the 870 MHz database) and
structure pass. The rtl check notes that one compare point (``u_maint.request_word[60]``) rests on 20,000 random
cycles. Electrical, parasitics, corners, sdc, constrained, exceptions and clocks pass. Slack fails on the five
maintenance read endpoints::

    fail setup/func/SS: -0.009499 ns (at least 0), ...u_positions.g_pair[0].g_half[0].u_macro/rdata_out[44] to
      u_maint.read_rest[36]$_DFFE_PP_/D; 5 of 9910 endpoints miss, by 0.01532 ns in all

Record fails because ``runs/signoff.csv`` has no rows for ``ptr_bank_eco`` yet, and goals because the layout group
was left out. A probe configuration that gave the same limits the 870 MHz constraints failed
``period/func: clk: 1.1494 ns (at most 1.1111)``, so the 900 MHz clock of the limits binds ahead of the locked
870 MHz entry.

Notes
-----

- The round was run by make in three keyed stages. The choose stage ran first with the touch-up margin on its
  command line, which it does not read, and its key was written by hand for the committed command. The first apply
  was stopped before detailed routing, when the split was added. The key of the touch-up stage was also written by
  hand, after round 2 made the touch-up give back any new footprint and after one of its comments changed, since
  this round's touch-up made threshold swaps only. The route key was rewritten when ``apply.tcl`` took the shared
  retry procedure for the detailed route, whose loop it had held as a copy.
- The check was seen to fail once, on a copy of the 870 MHz database with 8,335 cells swapped to SLVT, one limit RAM
  moved by 54 database units and one supply wire of VDD removed (``tests/cases/eco_round_overreach.tcl``). It
  reported all four faults: 23.03% touched, SLVT at 30.00%, the moved macro and 34,126 supply shapes gone.
- Not run on this database: drc, lvs, antenna, routing, grid, ir, power, bench, gatesim and the flat timing
  across the top.
