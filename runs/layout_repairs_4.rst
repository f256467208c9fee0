Layout repairs 4
================

The fourth attempt at a layout of the repaired RTL and constraints (run records "Layout repairs 1" to "Layout repairs
3"), on one machine of 15 cores. The first part ran at 6c2794f and 0eaaf11 in one build folder; that machine was
replaced before the part ended, its build folder and logs with it, so the figures of the first part are those read
from the logs while they ran. The second part restarted both levels from synthesis on a new machine.

Bank without the rule behind the clock gates (6c2794f)
-----------------------------------------------------

``make bank-views`` at 8 threads, from the tree database of "Layout repairs 3" with the hook of 6c2794f before the
global route (the trial of "Layout repairs 3" made part of the flow). The global route came out as the trial's: the
rule taken off 144 nets and kept on 6, no overflow, -3.24 ps of setup on its estimate, 89 hold buffers, 1,288 s. The
detailed route converged in 14 iterations and 1 h 19 min, with 15,894, 3,628, 2,871, 333, 184, 126, 119, 50, 35, 34,
8, 3, 2, 2 and 0 violations, as in the trial. The final report on extraction gave a setup WNS of -44.20 ps and a TNS of
-2,320 ps at the slow corner before the ECO round, no hold violation, and 837.8 MHz.

ECO round, route resumed in its own session
-------------------------------------------

At 6c2794f the bank's ECO route resumed in the same session after a stop on a pin without an access point (DRT-1231).
It stopped twice so, and the route that resumed then read 8,885, 4,189 and 4,086 violations, and then 3,863 in every
later iteration, each of which took no time: the resumed route kept the markers of the stopped one. The top's ECO round
of run record "Top ECO 1" had shown the same. From 4c5d319 on, each attempt runs in a session of its own, and 0eaaf11
does so in every ECO round of both levels and revisions (``flow/common/eco_detail.tcl``).

At 0eaaf11 the round repaired slew with 58 buffers on 39 nets and added 2 hold buffers: 499 cells changed, the rule
taken off the 6 nets of the clock port's tree, 1,327 nets to reroute. The first session stopped on DRT-1231 at the SE
pin of a pending record's entry flop in sub-bank 1 (``g_sub_bank[1].u_sub_bank.record_entry[2]``), the second, after
that flop's nets lost their wires, at the D pin of a report queue entry's ``cancel`` flop in sub-bank 0; both pins were
those of the stops at 6c2794f. The third session was still routing when the machine was replaced.

Since each stop came on another pin, the retry now widens after the first: from the second stop on, every signal net
loses its wires and the next session routes the whole level again from its global route's guides
(``flow/common/eco_route.tcl``). The bank's round does so from the start (``flow/ptr_bank/eco.tcl``): the stops came
after iterations of about 30 minutes each, and with the stops of 6c2794f and 0eaaf11 on the same pins the same round
would stop twice again, where the flow's route of the whole bank from its guides converged in 79 minutes.

Top: where the route crowds
---------------------------

The top's global route database of "Layout repairs 2" (released bank views, RTL of 509b848 and 75d4f26) was routed
again at 7 threads as a trial: 31,674 violations after iteration 0 (64 min) and 12,244 after iteration 1, the figures
of "Layout repairs 2", where that trial went on to 9,746 and 2,563 and was stopped. The marker report after iteration
1 put 8,347 of the 12,244 in x 200 to 250 um, y 200 to 250 um, the center of the spine (x 190 to 240 um, y 185 to 245
um), mostly end-of-line spacing and shorts on M2 to M4, on the resizer's buffer nets of 30 to 55 loads. A box of 45 by
60 um there holds about 10,000 cells, 44% of its area: 1,971 AO32x1, 778 AND3, 464 OR4, 358 AO221 and 299 OR5, 572
scan flops (the join's store entry codes 238, the ingress entries' data 155, the AXI read data 32), 899 buffers from
placement, 292 hold buffers and the join's clock gate trees. The top carries the tree's double-spacing rule on 350
nets, 288 of them behind clock gates.

Trial: padding and no rule behind the clock gates
-------------------------------------------------

In a worktree of 6c2794f with its own build folder, on the released bank views, the top's global route stage ran with
two free sites on each side of every combinational cell with five inputs or more before detailed placement (3,408
cells of 14 masters) and the rule taken off the 288 nets behind clock gates before the first global route (kept on 60
of the port's tree). It ended with no overflow, setup met on its estimate with the 30 ps margin, 136 hold buffers, the
top registers 165.6 to 197.3 ps after the mean bank clock pin and a crossing skew of 16.5 ps. Its detailed route had
reached 5,984 violations at 30% of iteration 0 when the machine was replaced. Both changes are now in the top's flow
(design review T29), with the bank's scripts moved to ``flow/common`` and the threshold given by
``PIN_DENSE_MIN_INPUTS`` (six for the bank, five for the top).

Second part: both levels from synthesis
---------------------------------------

On the new machine the build folder was empty. ``make bank-views`` (8 threads, at 3f537aa, with the bank's ECO round
of af661d8) and ``make top-final`` (7 threads, at 3f537aa, on the released bank views) started from synthesis side by
side. Both levels came out as in the first part up to their global routes (the bank's padding of 679 cells, the rule
taken off 144 nets and kept on 6, -3.24 ps of setup on the global route's estimate and 89 hold buffers; the top's
padding of 3,408 cells, 288 and 60 nets, 136 hold buffers, crossing skew 16.5 ps). Stage times on this machine, bank
and top: placement 6.0 and 6.1 min, tree 6.7 and 7.9 min, global route 10.0 and 9.9 min, detailed route 36.1 and 80.1
min, final report 2.8 and 5.7 min.

The bank's detailed route converged in 14 iterations, with the violations of the first part (15,894 to 0). Its final
report on extraction gave a setup WNS of -44.20 ps and a TNS of -2,320 ps at the slow corner, and a hold WNS of +6.42
ps on the ECO round's reading.

The top's detailed route converged in 14 iterations and 1 h 17 min: 28,619, 10,283, 7,958, 1,381, 685, 394, 147, 59,
48, 25, 14, 3, 3 and 0 violations, where without the padding and with the rule it read 31,674, 12,244, 9,746 and 2,563
after iterations 0 to 3 ("Layout repairs 2"). Its final report on extraction, on the released bank views, gave a setup
WNS and TNS of -0.88 ps at the slow corner (fmax 869.35 MHz on clk). These figures stand on the old bank views and
serve only to judge the top's route (design review T29).

Bank ECO round, whole bank routed again
---------------------------------------

The round repaired slew with 58 buffers on 39 nets (setup -41.07 ps on the estimate after them), setup to +3.83 ps on
its estimate with 342 resized cells (57 upsized, 285 to a faster threshold voltage) and hold from +6.42 ps to +10.03 ps
with 2 buffers: 499 cells changed or added, touching 1,327 nets. The rule came off the 6 nets of the port's tree and
all 42,966 signal nets lost their wires. The detailed route from the round's global route converged in one session of
12 iterations and 28 min 49 s: 15,638, 3,390, 2,728, 309, 112, 40, 32, 20, 3, 3, 3 and 0 violations, without a stop.

Extraction of the rerouted bank read -21.36 ps of setup at the slow corner and +4.98 ps of hold. The threshold swap
pass chose 108 swaps and reached +4.36 ps on its reading, but one of them was an upsize (NAND2x1 to NAND2x1p5), which
the pass that applies the swaps to the routed database refuses (FLW-0944), and the stage failed. The swap pass now
gives such a cell its master back before it writes the list (``flow/ptr_bank/eco_vt_swap.tcl``), and the stage's last
steps (the swap pass, its application, the final report and the GDS) ran again on the routed database of the round,
by the stage's own commands, without routing again.

The final report of the round (``make bank-eco`` at 12ec447) gave a setup WNS and TNS of -7.93 ps at the slow corner,
on one endpoint, ``u_maint.read_rest[29]``, launched by sub-bank 1's position RAM (fmax 864.06 MHz on clk; estimate,
the SRAM views being typical only), at 55% utilization. The path runs through some 20 cells, all SLVT already.

Trial: touch-up with upsizing
-----------------------------

A touch-up stage after the round (b920823) repaired setup on the round's extraction with threshold swaps and upsizing
at the round's margins, legalized the changed cells and routed only their nets again. It read -7.93 ps and +4.98 ps of
hold at the start, resized 215 cells (41 upsized, 174 to a faster threshold voltage) and reached +2.24 ps on its
estimate, short of its 20 ps margin (RSZ-0062), and added 113 hold buffers (+10.01 ps): 330 cells changed, 888 nets to
reroute. Its first route session stopped at once on DRT-1231 at the SE pin of the same pending record flop as in the
first part; the second, after that flop's nets lost their wires, converged in 8 iterations and 16 minutes (4,648, 415,
181, 53, 17, 16, 16 and 0). Its final report on extraction gave a setup WNS of -21.66 ps and a TNS of -72.37 ps (fmax
853.93 MHz), the worst path again ending at ``u_maint.read_rest[29]``: the repaired nets, estimated from placement until
routed, read that path about 24 ps faster than their extraction. The touch-up made the bank worse, so it was taken out
of the flow again, and the bank's final database is the round's.

Bank sign-off
-------------

``make bank-views`` and ``make signoff-bank`` (8 threads, at 07b5c2e) then ran on the round's final database, in
about 17 minutes: SIGNOFF FAIL, 26 groups passed (DRC on 38 of 190 windows, LVS, equivalence with the RTL, bench,
coverage, mutants, gate simulation, power, IR drop among them), and four failed:

- slack: setup at SS in functional mode -7.93 ps on 1 of 9,910 endpoints, from ``rdata_out[7]`` of sub-bank 1's
  position RAM to ``u_maint.read_rest[29]`` (an estimate: the SRAM views are typical only);
- electrical: 10 pins over the 0.32 ns slew limit at FF in both modes, the worst 0.3259 ns at ``_63372_/B``;
- rebuilt: the released views under ``views/ptr_bank`` are those of the earlier bank, and this bank was not released,
  since it is not signed off;
- record: cell area 5,483.4 um2 and wire length 355,440 um against the recorded 5,344.2 um2 and 340,650 um.

Shift-mode setup was +3.37 ps at SS and hold +5.0 ps at FF in both modes. The verdict lines of the sign-off log::

    FAIL  rebuilt      0 of 4 items passed, 0 s
    FAIL  electrical   11 of 13 items passed, 109 s
            fail slew/func/FF: 10 pins over; worst _63372_/B 0.3259 ns (at most 0.32), _63366_/B 0.3257 ns (at most 0.32)
            fail slew/shift/FF: 10 pins over; worst _63372_/B 0.3259 ns (at most 0.32), _63366_/B 0.3257 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 109 s
            fail setup/func/SS: -0.007933 ns (at least 0), g_sub_bank[1].u_sub_bank.u_positions.g_pair[0].g_half[0].u_macro/rdata_out[7] to u_maint.read_rest[29]$_DFFE_PP_/D; 1 of 9910 endpoints miss
    FAIL  record       15 of 17 items passed, 0 s
    SIGNOFF FAIL ptr_bank (not signed off): 26 passed; failed: slack, electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

The routed bank after its ECO round, drawn by ``make bank-picture``: north up, the limit RAMs are the wide macros
halfway up each side, and fill, decaps and taps are left out.

.. image:: ptr_bank_repairs_4.png

Top ECO round on the released bank views
----------------------------------------

``make top-eco`` (7 threads) ran on the top's route of this part, on the released (earlier) bank views, as a trial of
the round on the padded top: 26 slew buffers on 24 nets, setup from -0.88 ps to +24.51 ps on its estimate with 8
resized cells, 29 hold buffers (+6.50 ps to +10.03 ps), 64 cells changed, 136 nets rerouted. Its route converged in
one session without a stop, and its final report on extraction gave a setup WNS and TNS of 0.00 ps at the slow
corner. These figures stand on the old bank views; the top is to be built again on the views of a signed-off bank.

Test command
------------

``bash .ci/run`` on a clean clone of c94a5e6 with an empty HOME passed all 12 steps in 1,512 s (25 min 12 s), still
over the 20 minutes aimed at.

Not run
-------

The bank's release, the top on new views and its touch-up and sign-off, the 900 MHz rounds of both levels, and
every check after them.
