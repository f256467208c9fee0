Runs
====

Each row is one run that decided something. Slacks are at the slow corner (setup) and the fast corner (hold), in ps.
Runs before routing use parasitics estimated from placement and the typical-only SRAM views, so their figures are
estimates. Sign-off and flat timing also time the SRAMs on their typical-only views, so the slacks of the bank and of
flat timing after routing are estimates as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells / area
   * - bank_synthesis_sizing
     - 71b8c27
     - bank
     - trial synthesis
     -
     -
     -
     -
     -
     - 26,151 cells at 12 entries
   * - bank_place_1 (placement)
     - 71b8c27 / 7a47a24
     - bank
     - detailed placement
     - -33.5
     - -785
     - -3.4 (ideal clocks)
     -
     -
     - 36,812 cells, 51.3%
   * - bank_place_1 (tree)
     - 71b8c27 / 7a47a24
     - bank
     - clock tree and repair
     - +0.2
     - 0
     - +10.0
     -
     -
     - 41,521 cells
   * - bank_route_trial_1
     - 71b8c27 / 43f308c
     - bank
     - detailed route, stopped at 61 violations
     - -10.2
     - -26.7
     - +10.0
     - 0
     - 61 router violations (stopped)
     -
   * - top_pdn_1
     - before 121f009
     - top
     - stopped in the power grid step
     -
     -
     -
     -
     -
     - 34.7 GB
   * - top_place_1
     - 71b8c27 / 121f009
     - top
     - detailed placement, stand-in bank views
     - +80.6 (func)
     - 0
     - 0.0 (ideal clocks)
     -
     -
     - 36,000 own cells
   * - top_place_2
     - 8bd3301 / 43f308c
     - top
     - detailed placement, bank views
     - -19.8 (func)
     - -19.8
     -
     -
     -
     - see record
   * - bank_route_1 (attempts 1 and 2)
     - 3cc254c / 6b46e03
     - bank
     - global route, stopped
     - -121.0 / -141.5 (global-route estimate)
     -
     -
     - 0
     -
     -
   * - bank_route_2
     - 8bd3301 / 6b46e03
     - bank
     - GDS, whole sign-off run
     - -27.1 (sign-off, SS func)
     - -1,490 (sign-off)
     - +3.1 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 41,011 cells, 53.4%
   * - bank_route_2 (ECO round 1)
     - 8bd3301 / 28c3772
     - bank
     - GDS, whole sign-off run
     - +2.9 (sign-off)
     - 0
     - +3.3 (sign-off)
     -
     - 0 router violations, DRC and LVS pass
     - 41,011 cells
   * - top_route_1 (runs 1 to 3)
     - 8bd3301 / fc9301e
     - top
     - global route; detailed route stopped in run 1
     - +0.21 (run 3, global-route estimate)
     - 0
     - +10 (repair log)
     - 0
     - 27,077 router violations after the first pass (run 1)
     - 36,000 own cells
   * - bank_eco_2 (not kept)
     - 8bd3301 / d179fba
     - bank
     - GDS, sign-off timing and layout groups
     - -13.4 (sign-off, SS func)
     - -223 (sign-off)
     -
     -
     - 0 router violations
     - slew misses 0
   * - bank_eco_3
     - 8bd3301 / 24560b0
     - bank
     - GDS, whole sign-off run: SIGNOFF PASS
     - +10.1 (sign-off, SS func)
     - 0
     - +9.6 (sign-off, FF)
     -
     - 0 router violations, DRC and LVS pass
     - 41,103 cells, 53.5%
   * - top_route_2 (before the ECO round)
     - 8bd3301 / 2b53037
     - top
     - GDS, whole sign-off run
     - -54.8 (sign-off, SS func)
     - -1,548 (sign-off)
     - -0.014 (sign-off, FF)
     - 0
     - 3 router violations, DRC and LVS pass
     - 42,361 cells, 79.6%
   * - bank_rebuild_1
     - 8bd3301 / 7a853dc
     - bank
     - GDS from an empty build folder, whole sign-off run: SIGNOFF PASS
     - +10.1 (sign-off, SS func)
     - 0
     - +9.6 (sign-off, FF)
     -
     - 0 router violations, DRC and LVS pass
     - 41,103 cells, 53.5%, equal to bank_eco_3
   * - top_route_3 (stopped in detailed route)
     - fc3d695 / b000be6
     - top
     - global route; detailed route stopped at 1,103 violations in iteration 8
     - +30.45 (global-route repair, margin 30)
     - 0
     - +10.0 (repair log)
     - 0
     - 1,103 router violations, spine center
     - 42,635 cells, 79.6%
   * - top_route_4 (before the ECO round)
     - fc3d695 / 3963b75
     - top
     - GDS; sign-off slack, electrical, equiv, crossings, rtl, routing, grid and ir
     - +17.0 (sign-off, SS)
     -
     - -5.4 (sign-off, FF, 86 endpoints)
     - 0
     - 0 router violations
     - slew misses 38
   * - bank_900_round_1
     - 59c0459 (working tree)
     - bank, 900 MHz
     - ECO round 1 on the 870 MHz database, GDS; sign-off timing, logic and record groups
     - -9.5 (sign-off, SS func)
     - -15.3 (sign-off)
     - +9.7 (sign-off, FF)
     -
     - 0 router violations
     - 986 cells touched (2.72%), SLVT 11.81%
   * - bank_900_round_2
     - 59c0459 (working tree)
     - bank, 900 MHz
     - ECO round 2 on round 1, GDS, views; whole sign-off run: FAIL on slack and record
     - -4.5 (sign-off, SS func)
     - -6.8 (sign-off)
     - +9.4 (sign-off, FF)
     -
     - 0 router violations
     - 175 cells touched (0.48%), SLVT 12.20%
   * - bank_900_round_3 (not kept)
     - 59c0459 (working tree)
     - bank, 900 MHz
     - ECO round 3 on round 2, GDS; own timing session only
     - -25.5 (own session, SS func)
     - -475
     -
     -
     - 0 router violations
     - 121 cells touched (0.33%), SLVT 12.49%
   * - bank_900_round_4
     - 26a7c3a
     - bank, 900 MHz
     - ECO round 4 on round 2, GDS, views; whole sign-off run: SIGNOFF PASS, recorded
     - +0.5 (sign-off, SS func)
     - 0
     - +9.6 (sign-off, FF)
     -
     - 0 router violations
     - 4 cells touched (0.01%), SLVT 12.21%
   * - top_eco_1, attempt 1 (clock trim, stopped)
     - 59c0459
     - top
     - ECO round on top_route_4 with the clock trim; detailed route stalled
     - -22.7 (flow report, SS)
     -
     -
     -
     - 1,026 router violations
     - 492 delay buffers, 1,018 cells changed
   * - top_eco_1, attempt 2
     - 1d5fab0
     - top
     - ECO round on top_route_4 without the trim, GDS; whole sign-off run: slack and electrical open
     - +6.8 (sign-off, SS)
     - 0
     - -0.84 (sign-off, FF, 3 endpoints)
     - 0
     - 0 router violations
     - 43,293 cells, slew misses 16
   * - top_eco_1, touch-up
     - 9a471af
     - top
     - touch-up on the round's extraction, GDS; whole sign-off run: SIGNOFF OPEN, electrical only
     - +5.4 (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 router violations
     - 43,358 cells, slew misses 13
   * - top_eco_2, ECO round
     - d3a4ab0
     - top
     - the ECO round again, through the shared detailed-route procedure
     - +6.0 (flow, SS)
     -
     - -0.86 (flow)
     -
     - 0 router violations
     - same router course as top_eco_1, attempt 2
   * - top_eco_2, touch-up A
     - 4d418ef
     - top
     - touch-up with the clock trim by threshold twins; sign-off timing groups, own checks, flat timing
     - +10.3 (sign-off, SS)
     - 0
     - +0.32 (sign-off, FF)
     - 0
     - 0 router violations
     - 332 bank input pins over 320 ps (check-targets fails)
   * - top_eco_2, touch-up B
     - 119bcbc
     - top
     - touch-up A with the bank input slew limit, GDS; whole sign-off run: SIGNOFF PASS, recorded
     - +13.0 (sign-off, SS)
     - 0
     - +0.36 (sign-off, FF)
     - 0
     - 0 router violations
     - 43,909 cells; check-targets PASS; flat timing FAIL (133 slew pins, hold -0.4 ps)
   * - top_900_round_1
     - 91da29e
     - top, 900 MHz
     - ECO round 1 on the 870 MHz top that gave SIGNOFF PASS at 119bcbc, GDS; whole sign-off run: SIGNOFF PASS, recorded
     - +13.4 (sign-off, SS func)
     - 0
     - +0.33 (sign-off, FF)
     -
     - 0 router violations
     - 60 cells touched (0.17%), SLVT 5.32%
   * - bank_rebuild_2
     - 8bd3301 / 0a4178d
     - bank
     - GDS, views with port limits, whole sign-off run
     - +10.1 (sign-off, SS func)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - DRC and LVS pass
     - 36,198 cells synthesized
   * - bank_rebuild_3
     - 8bd3301 / 09c92ae
     - bank
     - GDS, released views, whole sign-off run
     - +10.1 (sign-off, SS func)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - DRC and LVS pass
     - 36,198 cells synthesized, 41,103 routed
   * - top_rebuild_1
     - 8bd3301 / 4887177
     - top
     - placement, clock tree, global route on views with port limits
     - +19.8 (global-route estimate)
     - 0
     -
     - 0
     -
     - 0 capacitance and slew misses at placement; 716 bank output buffers
   * - signoff_run_1, bank
     - 8bd3301 / 6e326a2
     - bank
     - GDS, views equal to the release, whole sign-off run, IR at SS
     - +10.1 (sign-off, SS func)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - DRC and LVS pass
     - 36,198 cells synthesized, 41,103 routed
   * - signoff_run_1, top
     - 8bd3301 / 6e326a2
     - top
     - ECO round with 855 router markers left, touch-up
     - -5.0 (final report), +6.0 (touch-up estimate)
     -
     - -6.6 (final report), -1.5 (touch-up on the extraction)
     - 0
     - 855 markers after the ECO round
     - 35,868 cells synthesized
   * - signoff_run_2, bank 900 MHz
     - 8bd3301 / 0584512
     - bank
     - rounds 1, 2 and 4 on the rebuilt bank, whole 900 MHz sign-off run, again at SS power
     - +0.5 (sign-off, SS)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - DRC and LVS pass
     - 41,135 cells after round 4, SLVT 12.21%
   * - signoff_run_2, top
     - 8bd3301 / 93ddedb
     - top
     - new tap trees, ECO round and touch-up routed clean
     - +30.2 (global route estimate), -3.71 (final report), +17.57 (touch-up final report)
     - 0 (touch-up)
     - met with margin (global route), 2 misses (final report), 0 (touch-up)
     - 0
     - 0 markers after the ECO round and the touch-up; DRC and LVS pass, SIGNOFF PASS with --record
     - 35,860 cells synthesized (sign-off's count), 43,067 after the touch-up
   * - layout_repairs_1, top trial
     - ef48cad with the global route hook of 095bd4f
     - top
     - global route on the released bank views, stopped in repair_design (EST-0104)
     -
     -
     -
     - 0 (the hook's own route)
     -
     - top registers 172.2 to 195.3 ps after the mean bank clock pin on the route's estimate
   * - layout_repairs_2, bank
     - 7999184
     - bank
     - detailed route, stopped at its 11th iteration (not converging)
     - -1.17 (global route estimate)
     -
     -
     - 0
     - 227 violations after iteration 10, all in one 20 by 20 um area (T28)
     -
   * - layout_repairs_2, top trial
     - 7999184
     - top
     - global route on the released bank views, whole stage; detailed route stopped in its fifth iteration
     - +27.67 (global route estimate, margin 30)
     - 0
     - +10.03 (after the hold repair, margin 10)
     - 0
     - 31,674, 12,244, 9,746 and 2,563 violations after iterations 0 to 3
     - top registers 171.2 to 198.9 ps after the mean bank clock pin, crossing skew 15.1 ps
   * - layout_repairs_2, bank with padding
     - ea7e18a
     - bank
     - detailed route with one site of padding, stopped in its fourth iteration (18,339, 4,329, 3,612)
     - -8.40 (global route estimate)
     - -8.4
     - +10.00 (after the hold repair, margin 10)
     - 0
     -
     - 679 cells padded one site each side (T28)
   * - layout_repairs_2, bank trial with two sites
     - c516ea0 (its padding, set before global placement as well), 7 threads
     - bank
     - global route
     - -2.28 (global route estimate)
     -
     - +10.02 (after the hold repair, margin 10, 93 buffers)
     - 0
     -
     - 8 congested cells in the router's iteration 5 report, 6 in the multiplexer area (T28)
   * - layout_repairs_3, bank with two sites
     - 3e87b4c
     - bank
     - detailed route converged in 19 iterations (4 h 12 min); final report; ECO round's route stopped on DRT-1231 in iteration 2 (7,334, 1,001)
     - -42.59 (extraction, before the ECO round); +6.42 on the ECO round's estimate
     - -2,297
     - +10.02 (global route, after the hold repair, margin 10)
     - 0
     - 0 after iteration 19 (18,430 after iteration 0)
     - 679 cells padded two sites each side (T28)
   * - layout_repairs_3, bank route trial without the rule behind the clock gates
     - 3e87b4c with a global route hook not in the flow
     - bank
     - detailed route converged in 14 iterations (79 min)
     - -3.24 (global route estimate)
     -
     - (89 hold buffers)
     - 0
     - 0 after iteration 14 (15,894 after iteration 0)
     - non-default rule taken off 144 gated clock nets
   * - layout_repairs_3, bank trial with low density at the read-data pins
     - 3e87b4c with placement hooks not in the flow
     - bank
     - global route; stopped at the start of the detailed route
     - -1.76 (global route estimate)
     -
     -
     - 0
     -
     - congestion moved to the limit RAMs' corners (158 cells at iteration 5, 95 at iteration 10)
   * - layout_repairs_4, bank
     - 3f537aa, ECO round af661d8 and 12ec447
     - bank
     - detailed route converged in 14 iterations (36 min); ECO round with the whole bank routed again (12 iterations, 29 min); sign-off at 07b5c2e
     - -7.93 (sign-off, SS, 1 endpoint; -44.20 before the ECO round)
     - -7.93
     - +4.98 (ECO round's reading after the reroute)
     - 0
     - 0 after the ECO route
     - SIGNOFF FAIL: slack, electrical (10 pins up to 0.3259 ns at FF), rebuilt, record
   * - layout_repairs_4, bank touch-up trial
     - b920823 (taken out in 07b5c2e)
     - bank
     - touch-up after the ECO round, final report
     - -21.66 (extraction)
     - -72.37
     - +10.01 (estimate, 113 hold buffers)
     - 0
     - 0 after the second route session (first stopped on DRT-1231)
     - 330 cells changed, 888 nets rerouted
   * - layout_repairs_4, top on the released bank views
     - 3f537aa
     - top
     - detailed route converged in 14 iterations (1 h 17 min); final report; ECO round
     - -0.88 (extraction, before the ECO round); 0.00 after it
     - 0.00 after the ECO round
     - +10.03 (ECO round's estimate, 29 hold buffers)
     - 0
     - 0 after iteration 13 (28,619 after iteration 0)
     - 3,408 cells padded two sites each side (T29)
   * - layout_repairs_5, bank ECO round and sign-off
     - fb08829
     - bank
     - ECO round with the swap pass on the extraction and SLVT capture flops; make signoff-bank (SIGNOFF OPEN)
     - -0.36 (sign-off, SS)
     - -0.36
     - +4.98 (sign-off, FF)
     - 0
     - 0 after iteration 11 of the ECO route (15,638 after iteration 0)
     - 5,483.4 um2 of cells, 238 threshold swaps and 6 capture flops after the reroute
   * - layout_repairs_6, bank ECO round with the SRAM clocks fed a level higher
     - ff6fe67
     - bank
     - ECO round (whole bank routed again); make signoff-bank at 50281c1 (SIGNOFF FAIL on hold)
     - +10.05 (sign-off, SS)
     - 0
     - -5.02 (sign-off, FF, 13 endpoints); -1.66 at TT
     - 0
     - 0 after iteration 12 of the ECO route (15,858 after iteration 0)
     - 5,484.6 um2 of cells, 416 cells changed, 4 nets split, 75 threshold swaps after the reroute
   * - layout_repairs_6, bank ECO round with the re-fed clock nets on their estimate
     - 50281c1
     - bank
     - ECO round (whole bank routed again), final report
     - +10.16 (extraction, after the threshold swaps)
     - 0
     - -5.51 (extraction, FF)
     - 0
     - 0 after iteration 9 of the ECO route (15,636 after iteration 0)
     - 514 cells changed, 143 threshold swaps after the reroute
   * - layout_repairs_6, bank hold touch-up
     - 5168854
     - bank
     - hold touch-up (touched nets routed again), final report
     - +10.16 (extraction, before the touch-up)
     - 0
     - +4.48 (extraction, FF, flow constraints)
     - 0
     - 0 after iteration 5 of the route (494 after iteration 0)
     - 218 delay buffers, 432 nets routed again
   * - layout_repairs_6, bank sign-off and release
     - d800916
     - bank
     - make signoff-bank SIGNOFF_ARGS=--record (SIGNOFF PASS); make bank-release
     - +9.20 (sign-off, SS)
     - 0
     - +4.48 (sign-off, FF)
     - 0
     - 0 (sign-off DRC)
     - 5,513.7 um2 of cells, 42,712 placed cells
