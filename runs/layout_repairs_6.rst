Layout repairs 6
================

The bank's sign-off misses of run record "Layout repairs 5" (setup -0.36 ps at SS on ``u_maint.read_rest[29]``, 10
pins over the slew limit at FF, all on ``net8376``), on the machine of that record, whose build folder held the bank's
databases of fb08829. The flow up to the bank's final report was unchanged, so only the ECO round ran again.

Read on the database before the round
-------------------------------------

Sessions of their own, outside the flow, on the database and extraction that the round starts from (``eco_start``),
at 4 threads:

- Wire delay, the arrival at each load less the arrival at its driver, at SS: the read data of sub-bank 1's first
  position RAM took up to 98.5 ps to their first gates (``rdata_out[7]``), 147 um away. These nets are the longest of
  the bank: 342 nets have a bounding box of more than 100 um, 8 of more than 150 um.
- ``net8376`` read 318.8 ps of slew at FF on that extraction, where the round's slew repair, with a margin of 10%, is
  meant to leave 288 ps; it drives 54 loads spread over 40 um from the BUFx24 at its south end.
- Sign-off's worst path of "Layout repairs 5" starts at the position RAM's clock pin, reached at 237.6 ps at SS,
  and ends at the capture flop's, reached at 221.6 ps. The SRAM clock buffer stands beside the buffers one level
  above the register leaves, but with the SRAM's two clock pins and their wire (50 fF) it took 44.6 ps, about as long
  as the two stages it stands beside. Of the 400 worst setup endpoints at SS, 243 were read paths from the SRAMs,
  147 of them under 30 ps; the paths into the SRAMs kept 630 ps of setup and 12.5 ps of hold at FF.

Probe rounds, each the round's own script up to its legalization (no reroute), on that database, the figures being
the round's estimate after its repair:

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup after the slew repair
     - Setup after the repair
     - Endpoints repaired
     - Cells changed
   * - split of nets near the slew limit
     - -41.07 ps
     - +4.09 ps
     - 256
     - 518
   * - split, repeaters on wires over 100 um (``repair_design -max_wire_length 100``, 348 buffers on 325 nets)
     - -41.07 ps
     - +1.37 ps
     - 244
     - 814
   * - split, repeaters on wires over 70 um (792 buffers on 723 nets)
     - -51.81 ps
     - +1.12 ps
     - 368
     - 1,282
   * - split, SRAM clock buffers fed one level higher
     - -41.08 ps
     - +20.47 ps (the margin of 20 ps reached)
     - 167
     - 281

The split found four nets: ``net8376`` (27 of its 54 loads split off), ``net8289`` (19 of 37) and two nets that the
slew repair had just made (29 of 58 and 12 of 23 loads). The repeaters on long wires left the estimate worse and are
not used. With the SRAM clock buffers fed one level higher, the position RAMs' clock pins moved from 226 to 235 ps to
about 186 ps at SS on the estimate.

Changes to the ECO round (ff6fe67)
----------------------------------

- Before its repair, the round feeds each SRAM clock buffer from the input net of the clock buffer that fed it
  (FLW-0924, 10 buffers).
- After the slew repair, each net with an input pin within 10% of the 320 ps limit at either corner has the farther
  half of its loads split off behind a new BUFx12f (``eco_split_slow_nets`` in ``flow/common/eco.tcl``, on
  ``eco_split_far_loads`` of ``flow/common/eco_split.tcl``). The top's round does the same.
- The bank's round repairs setup to 30 ps (``BANK_ECO_SETUP_MARGIN``), since the round of "Layout repairs 5" read
  +3.83 ps on its estimate and -21.36 ps on the extraction after its reroute.

ECO round of ff6fe67
--------------------

``make bank-eco`` at 8 threads. The round fed 10 SRAM clock buffers, split the four nets above, repaired setup to
+30.03 ps on its estimate (247 endpoints, 261 resized cells: 68 upsized, 193 to a faster threshold voltage) and hold to
+10.03 ps, and changed 416 cells; all 42,970 signal nets were routed again. The detailed route converged in one session
of 13 iterations (15,858, 3,468, 2,901, 352, 215, 154, 87, 64, 8, 8, 1, 1 and 0 violations) in about an hour. Its
extraction read -7.96 ps of setup and -5.02 ps of hold. One threshold swap pass took setup to +10.05 ps with 75
swaps; no pin was over the slew limit at either corner, and no capture flop was short of the swap margin.

``make signoff-bank`` at 50281c1 (which changes only the round's own scripts, so the views and sign-off read this
round): SIGNOFF FAIL, 26 groups passed. Setup passed at every corner (+10.05 ps at SS in functional mode, +3.34 ns in
shift mode) and no pin was over the slew limit, so the two pending rows of those items failed as having nothing under
them. Hold failed at FF in both modes, -5.02 ps on 13 endpoints (0.0368 ns in all), and at TT, -1.66 ps on one::

    fail hold/func/FF: -0.005023 ns (at least 0), g_sub_bank[0].u_sub_bank.g_lane[1].u_queue.g_entry[6].qty[10]$_DFF_P_/QN to g_sub_bank[0].u_sub_bank.result_valid$_SDFF_PN0_/SI; 13 of 9910 endpoints miss, by 0.03681 ns in all
    fail hold/func/TT: -0.001657 ns (at least 0), g_sub_bank[0].u_sub_bank.g_lane[1].u_queue.g_entry[6].qty[10]$_DFF_P_/QN to g_sub_bank[0].u_sub_bank.result_valid$_SDFF_PN0_/SI; 1 of 9910 endpoints miss, by 0.001657 ns in all

The 13 are shift paths (QN to SI). The two worst end at registers below ``clknet_1_1_0_clk_regs``, which had gained
six of the ten SRAM clock buffers; on the worst, which starts at a register behind a clock gate, the launch clock
arrives at 130.5 ps and the capture clock at 167.1 ps at FF. The round had timed that net on the extraction from
before the feed, which gives it no wire to its new loads; the next round timed it on its estimate instead, and the same
paths missed again (below).
Cell area 5,484.6 um2, wire 355,599 um, power 69.25 mW, static IR drop 0.26%, clock skew 53.5 ps, port skew 25.0 ps;
mutants 28 of 30 and 19 of 20 in control.

Change to the ECO round (50281c1)
---------------------------------

After the feed, the round writes a copy of the extraction without the nine clock nets that lost or gained an SRAM
buffer (``eco_spef_without``), and repairs on that copy, so that those nets keep their estimate from placement.

ECO round of 50281c1
--------------------

``make bank-eco`` at 8 threads. The nine re-fed clock nets left the extraction (FLW-0928), the round read -39.35 ps of
setup and -2.78 ps of hold before its repair, where the round of ff6fe67 had read +6.42 ps of hold, split the same
four nets, repaired setup to +30.05 ps on its estimate (274 endpoints, 234 resized cells: 60 upsized, 174 to a faster
threshold voltage) and hold to +10.03 ps, and changed 514 cells; all 43,100 signal nets were routed again. The
detailed route converged in one session of 10 iterations (15,636, 3,679, 2,964, 183, 84, 38, 7, 3, 3 and 0
violations) in about 70 minutes. Its extraction read -19.21 ps of setup and -5.51 ps of hold; one threshold swap pass
took setup to +10.16 ps with 143 swaps, no pin was over the slew limit at either corner, and no capture flop was
short of the swap margin. The hold misses were the same shift paths as in the round before, so the estimate of the
re-fed nets from placement did not cover them either. No sign-off ran on this round's database alone.

Hold touch-up (5168854)
-----------------------

``make bank-hold`` at 8 threads (``flow/ptr_bank/eco_hold.tcl``), on the database and extraction of the round of
50281c1. With scan enable free and both corners loaded, 218 register data pins, all SI, had less than the 5 ps hold
margin (the worst -5.51 ps) and at least 30 ps of setup; each got a BUFx2 ahead of it (FLW-0929). 218 cells were
added and 432 nets routed again; the detailed route converged in one session of 6 iterations (494, 41, 28, 1, 1 and 0
violations) in about 25 minutes. The session's own figure after the buffers, with the touched nets estimated while the
extraction stood for the rest, read -10.16 ps of hold on a D pin, an estimate that the extraction did not bear out: a
session of its own on the touch-up's final database and extraction, at FF with the flow's constraints, read +4.48 ps
(``u_maint.request_stamp[1]``, SI).

The first run of ``make bank-hold`` ran the ECO round again, because the shared proc of the delay buffers had gone into
``flow/common/eco.tcl``, an input of the round; it was stopped within a minute, the proc moved to
``flow/common/eco_delay.tcl``, and the round's key, checked against its inputs, restored.

Bank release and the top's settings
-----------------------------------

``make bank-release`` wrote the views of this bank to ``views/ptr_bank``. ``make top-bank-insertion`` on its final
database read::

    insertion: 282 input port registers, late 210.7 to 226.1 ps, mean 217.9 ps
    insertion: 106 output port registers, late 209.0 to 223.2 ps, mean 217.9 ps
    insertion: BANK_PORT_INSERTION = 218

about 36 ps later than the earlier bank (174.1 to 189.7 ps), since the register tree's upper nets now also drive the
SRAM clock buffers. ``BANK_PORT_INSERTION`` is 218 and ``TOP_TOUCHUP_BANK_PORT_INSERTION`` 209.0 226.1.

Bank sign-off
-------------

With the bank's rows taken out of ``signoff/pending`` and the views released, ``make signoff-bank
SIGNOFF_ARGS=--record`` (views, then ``signoff run signoff/ptr_bank.toml -j 8 --record``) on the flow of 5168854,
landed as d800916::

    SIGNOFF PASS ptr_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +9.20 ps at SS in functional mode and +3.35 ns in shift mode; hold +4.48 ps at FF in both modes, +9.57 ps at TT
and +8.67 ps at SS; no pin over the slew limit; DRC (0 violations) and LVS clean; equivalence, bench (15 items),
coverage, gate simulation, crossings and IR drop (0.26%) passed. Cell area 5,513.7 um2, wire 355,839 um, 42,712 placed
cells, utilization 54.8%, power 69.26 mW, clock skew 55.2 ps, port skew 27.2 ps. Mutants 28 of 30 and 19 of 20 in
control (default draw). The slacks are estimates, the SRAM views being typical only. The run wrote its figures to
``runs/signoff.csv`` (the record check is then not compared), and the release check (rebuilt) passed on the released
views. The whole run took about 28 minutes at 8 threads, beside the top's placement at 7.

The routed bank after the hold touch-up, drawn by ``make bank-picture``: north up, fill, decaps and taps left out.

.. image:: ptr_bank_repairs_6.png

Top on the released views
-------------------------

``make top-place`` and then ``make top-final`` (7 threads) started on the released views beside the bank's sign-off,
from the top's synthesis of this session. After the tree the crossing registers read 534.2 to 568.9 ps on ``clk`` and
525.4 to 542.4 ps on ``axi_clk`` (skew 43.5 ps), and 21.0 ps after the global route's balance; the global route had no
overflow (10.07% of the resources used), and its repair added 75 hold buffers. The detailed route read 25,331 and
6,731 violations after iterations 0 and 1 (the top on the earlier views read 28,619 and 10,283, "Layout repairs 4"),
each iteration taking 25 to 35 minutes on this machine, and was still running when this record was written.

Not run
-------

The top's detailed route, ECO round and touch-up on the new views and its sign-off, check-targets, flat timing and
scan shift, the 900 MHz rounds of both levels and every check after them, and the hand-off.

Test command
------------

``bash .ci/run`` on a clean clone of d8026ea with an empty HOME passed all 12 steps in 1,895 s. It ran at nice 5
beside the top's flow at 7 threads, so the time does not stand for CI's own.
