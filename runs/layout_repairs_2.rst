Layout repairs 2
================

The second attempt at a layout of the repaired RTL and constraints (run record "Layout repairs 1"). The bank was
built at 8 threads and a top trial at 7 threads beside it, on one machine of 15 cores. No layout of either level
finished, so no sign-off, check-targets, flat timing, scan shift, 900 MHz round or hand-off has run on the repairs.

Bank: detailed route on the RTL of 509b848
-------------------------------------------

``make bank-views`` restarted from the bank's tree stage of the earlier attempt (its inputs unchanged), ran the
global route again (no overflow, -1.17 ps of setup on its estimate) and then the detailed route. The route repeated
the earlier attempt's figures exactly, iteration for iteration, and was stopped at the start of its 11th iteration,
3 h 17 min in:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 18,234
     - 4,480
     - 3,692
     - 923
     - 649
     - 427
     - 375
     - 351
     - 351
     - 249
     - 227

The earlier bank on the RTL before the repair (run record "Bank route 2") converged to none by its eighth iteration.
Iterations 4 to 9 here took 10 to 17 minutes each for a few hundred violations, so the route was not converging.

All 227 violations of the 10th iteration's report lie in one area of about 20 by 20 um, x 60 to 80 um and y 60 to 80 um,
just west of the limit SRAM of sub-bank 1 (x from 76.6 um) and above the corner of its position SRAMs (y up to 68.4 um):
eolKeepOut, shorts and spacing on M2 to M4, with a few cut spacing markers on V3 and V4. The nets most often named are
buffered select nets of 20 to 30 loads (``net9092``, ``net9088``, ``net9220``, ``net9210``) and the pending table's
gated record clocks (``u_pending.g_record[*].record_clk``). Nearly every load of those select nets is an OA33x2, an
or-and cell of nine pins in ten sites, to which the pending table's one-hot read multiplexers map; 278 of the bank's 509
cells whose names begin with OA33 or AO33 stand in x 60 to 70 um, y 40 to 80 um, side by side. The global route's own
iterations had overflowed there first: 234 of the 369 congested cells in its iteration 5 report, and 148 of 217 in its
iteration 10 report, lie in x 60 to 80 um, y 60 to 80 um, before its extra iterations removed the overflow. Cells cover
56 to 62% of each 10 by 10 um square there, against up to 72% elsewhere in the bank, so the cause is the pins of these
cells and their select wires rather than the cell area.

Repair: from its detailed placement on, the bank keeps free sites on each side of every combinational cell with six
inputs or more (``flow/ptr_bank/pin_dense_padding.tcl``, sourced before detailed placement). The first run, with one
free site, padded 679 cells of eight masters (405 OA33x2, 93 AO222x2 and the SLVT and other variants), and on the new
detailed placement none of the 679 abuts a neighbour in its row. Its global route has no overflow, but its own
iterations still overflowed in the same area first, a little less than before: 229 of 375 congested cells in its
iteration 5 report (234 of 369 before) and 97 of 161 in its iteration 10 report (148 of 217 before), lie in x 60 to 80
um, y 60 to 80 um. Setup on the stage's estimate is -8.40 ps at one endpoint (``u_maint.read_rest[29]``, TNS -8.4 ps),
where the build without the padding had -1.17 ps, and the hold repair inserted 105 buffers to reach +10.00 ps against
its 10 ps margin. Its detailed route read 18,339, 4,329 and 3,612 violations after its first three iterations (18,234,
4,480 and 3,692 without the padding, 30 minutes for the first) and was stopped in its fourth.

A trial in a separate build folder, at 7 threads beside that route, set the padding before global placement as well and
padded two sites each side. The global placer ignored the padding: the count of OA33 and AO33 cells in each 10 by 10 um
square after global placement was the same as without it. The trial ran at 7 threads, where the bank's flow repeats
exactly only at 8, so its figures show the direction rather than the result of the committed flow. With two sites the
global route's iteration 5 report named 8 congested cells, 6 of them in x 60 to 80 um, y 60 to 80 um (229 with one site,
234 without padding), and no report at iteration 10 was written. The stage ended with no overflow, -2.28 ps of setup on
its estimate, and +10.02 ps of hold after 93 hold buffers against its 10 ps margin. The bank's placement now pads two
sites each side, before detailed placement only. Its detailed route has not run.

Top trial on the released bank views
------------------------------------

A top built from synthesis on the RTL and constraints of 7999184, on the bank views released before the repairs
(which the bank's rebuilt views will replace, so every stage from the floorplan must run again), gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top registers after the mean bank clock pin
     - Crossing skew (clk against axi_clk registers)
   * - tree stage, before alignment (placement estimate)
     - 140.9 to 218.4 ps
     - 136.7 ps
   * - tree stage, aligned
     - 169.0 to 218.0 ps
     - 33.6 ps (FLW 936 warning)
   * - global route hook, before alignment
     - 160.1 to 198.9 ps
     - 25.8 ps
   * - global route hook, aligned (11 delay buffers)
     - 171.2 to 198.9 ps
     - 15.1 ps

The global route stage now runs to its end: the hook's placement estimate after its edits cleared the state that had
stopped repair_design (EST-0104) in the earlier trial. On the stage's estimate there was no overflow, setup was met
with its 30 ps margin less 2.3 ps (worst slack +27.67 ps, no violating endpoint), and the hold repair inserted 112
buffers to reach +10.03 ps against its 10 ps margin, with the 20 ps of pin skew in the constraints. These are
estimates on the typical-only SRAM views and on views of a bank that is being replaced.

Its detailed route read 31,674, 12,244, 9,746 and 2,563 violations after its first four iterations, taking 60, 81
and 62 minutes for the first three beside the bank's route; the rebuilt top of run record "Top route 2" read 26,393,
7,586, 6,328 and 590 there. The trial was stopped in its fifth iteration, so that the bank's route, which the next
top needs, had the machine to itself. Where its violations lay was not read.

Not run
-------

A whole bank or top layout of the repairs, and so every sign-off, check-targets, flat timing, scan shift, the
900 MHz rounds, ``make top-bank-insertion`` and the hand-off views.
