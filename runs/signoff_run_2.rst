Make signoff 2 (top rebuilt from its tree, bank 900 MHz rounds)
===============================================================

Runs: ``make signoff-bank-900`` started at ``0584512``, and ``make top-global-route`` then ``make signoff-top`` at
``0d493da``, in the build folder of "Make signoff 1", whose bank and top stages before the tree were kept because
their inputs had not changed. Commits in between changed only the top's tree stage (``flow/ptr_top/cts.tcl``,
``cts.mk``, ``post_cts.tcl``) and documents. The bank's rounds ran at 8 threads and the top at 7, side by side.

Bank at 900 MHz
---------------

The ECO route's change of "Make signoff 1" made rounds 1, 2 and 4 route again on the rebuilt bank. Each round's
own check (``scripts/eco_round_check.tcl``) passed::

    round 1: touched 986 cells, 2.72% of the 36198 synthesized cells (limit 3.0%)
             SLVT 3995 of 41103 cells before (9.72%), 4853 of 41105 after (11.81%, limit 28.0%)
    round 2: touched 175 cells, 0.48% of the 36198 synthesized cells (limit 3.0%)
             SLVT 4853 of 41105 cells before (11.81%), 5020 of 41136 after (12.20%, limit 28.0%)
    round 4: touched 4 cells, 0.01% of the 36198 synthesized cells (limit 3.0%)
             SLVT 5020 of 41136 cells before (12.20%), 5022 of 41135 after (12.21%, limit 28.0%)
    each round: 10 macros compared, 68203 supply shapes before, 68203 after

Round 1's route converged in seven iterations (2,359, 501, 410, 109, 15, 9, then 0 violations). The 900 MHz
configuration then gave SIGNOFF PASS::

    figures: ... power_mw=70.735 period_ns=1.1111 setup_slack_ns=0.000507 hold_slack_ns=0.009649 timed_endpoints=20040 ...
    SIGNOFF PASS ptr_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run had no ``--record``, so ``runs/signoff.csv`` keeps the figures of the earlier bank database. The slacks are
estimates, because the SRAMs have typical views only.

Power and IR drop at SS
-----------------------

The requirements give the IR limit at SS, 0.63 V, while sign-off judges at the typical corner unless told. Sign-off's
power and ir checks on the routed top before its ECO round (``build/ptr_top/route.odb``, judged as a copy with
``-D layout=``), in a configuration of one run that includes ``signoff/ptr_top.toml`` and sets ``[power] corner =
"SS"``::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD  2.0911 % (at most 2.2), 13.2 mV at u_bank0 (51.36, 336.15)
    drop/VSS  1.8019 % (at most 2.2), 11.4 mV at u_bank0 (51.168, 336.15)
    figures: power_mw=216.29

All four configurations now set ``[power] corner = "SS"`` (1399bb8). ``make signoff-bank`` and ``make
signoff-bank-900`` then gave SIGNOFF PASS on the same bank databases as before::

    ptr_bank       drop/VDD 0.24413 %, drop/VSS 0.26143 % (at most 0.3), power_mw=69.12
                   SIGNOFF PASS ptr_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    ptr_bank_eco   drop/VDD 0.24984 %, drop/VSS 0.26762 % (at most 0.3), power_mw=70.82
                   SIGNOFF PASS ptr_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The power of both levels rests on the SRAMs' typical-only views and the 2 mW per macro that the specification
takes, so these figures are estimates.

Top at 870 MHz: the tree
------------------------

Design review T24 traced the hold buffers that crowded the west end of the spine to the tree builder's upper levels
below the one register tap of each column. We changed three things in the tree stage:

* Each column's registers now hang on a binary tree of placed buffers that halves them along the longer side of
  their region, down to taps of at most 160 registers (``clock_subtree`` in ``flow/ptr_top/cts.tcl``). The clock
  gates keep one tap per column. In a first try with gate taps of at most 24 gates, the gated registers came out up
  to 25 ps after the register taps, which the balance cannot undo, since it only delays a tap.
* The tree stage estimates clock wires at 48.8 ohm/um and 0.171 fF/um, the average that extraction gave for 242
  clock nets (8,220 um) of the routed top of "Make signoff 1", where the common setting takes M5 at 19 ohm/um. Of
  that wire, 53% lay on M2 and M3, where the leaves reach their pins.
* The hold repair after the tree uses the LVT delay cells HB1xp67 to HB4xp67. Of the 5,896 hold buffers of the
  first try, 3,137 fed scan inputs (QN to SI in shift) and 1,584 the order lanes' ingress, and 1,698 stood in the
  west 25 um of the spine.

After the balance, on the placement estimate at SS without derates::

    clock balanced: bank clk pins 399.5 to 404.1 ps, mean 401.9 ps
    clock balanced: 5325 top registers on clk 555.9 to 602.8 ps, 154.0 to 200.9 ps after the mean bank clk pin
    clock balanced: crossing registers on clk 569.6 to 601.8 ps, on axi_clk 573.0 to 590.1 ps, skew 28.8 ps
    [INFO FLW-0931] The top holds 3273 hold buffers after the tree.

With the bank port registers at 174.1 to 189.7 ps behind their clock pin, the top registers may lie between 159.7
and 204.1 ps after it for the plan's 30 ps. The earliest tap (``clk_tap2_registers_1_1``) lies 5.7 ps before that
window on this estimate.

Global routing ended with no overflow (M2 to M4 at 18 to 19%). Its repair took setup from -29.7 ps to +30.2 ps on
the estimate, against its margin of 30 ps, and repaired hold to its 10 ps margin with 35 more cells.

The detailed route converged in eight iterations (24,187, 7,754, 6,402, 531, 32, 4, 4, then 0 violations) in
1 h 46 min. The final report on the extraction read setup -3.71 ps on one endpoint, 2 hold misses and 96 slew misses
(up to 371.2 ps against the library's 320 ps).

Top at 870 MHz: the ECO round
-----------------------------

The round's repair on the extraction took setup from -3.71 ps to +20.88 ps and hold from +1.62 ps to +6.65 ps
(margins 20 and 10 ps), mending 22 slew misses, and changed or added 50 cells on 98 nets. Its first route read
1,702 markers after the first iteration and 1,015 after the second, stopped on a pin without access point
(DRT-1231 on ``g_lane[1].u_decision.g_entry[3].tag[14]`` SI), and its retry read 2,752 after its first iteration.
We stopped it there. Most markers were metal spacing on M1 and M2, as in "Make signoff 1".

A router session on the round's start database with nothing changed and the 338 clock nets' non-default rules
cleared (the tree builder's double spacing) read no marker after its first iteration. The bank's round 4, which
rerouted no net with the rules kept, had read 173 spacing markers on M1 and M2 for three iterations. The rules
are therefore cleared before the top's ECO routes (``flow/ptr_top/eco_rules.tcl``, design review T25), and the
round ran again. Its route read 921, 86, 32, 5, 5 and then no markers in six iterations (none on M1 in the
first), in 20 minutes. Its final report on the new extraction::

    worst slack max 4.29
    tns max 0.00
    max slew violation count 0
    setup violation count 0
    hold violation count 0

Top at 870 MHz: the touch-up
----------------------------

The touch-up's threshold trim read the extracted clock and swapped six clock buffers to SLVT (five in the bank tree
and one delay buffer of ``axi_clk``), at SS without derates::

    [INFO FLW-0993] Clock Vt trim, before: bank clock pins 307.5 to 328.5 ps, top registers 448.7 to 491.7 ps, skew to the bank port registers 69.5 ps.
    [WARNING FLW-0995] Clock Vt trim: 2279 clk sinks before 475.7 ps, at 448.7 to 475.7 ps, least setup slack 14.5 ps.
    [INFO FLW-0993] Clock Vt trim, after: bank clock pins 307.5 to 311.0 ps, top registers 448.7 to 491.8 ps, skew to the bank port registers 52.0 ps.
    [INFO FLW-0994] Clock Vt trim, after: clk crossing registers 465.3 to 488.3 ps, axi_clk registers 473.9 to 487.0 ps, skew 21.7 ps.

The trim can only make a branch faster, so the 2,279 top registers that the clock reaches early stay early, and the
skew to the bank port registers stays over the plan's 30 ps. The repair found no setup or hold miss. The touch-up
changed or added 50 cells and rerouted 90 nets, and its route read 835, 69, 45, 8, 8 and then no markers. Its final
report on the new extraction::

    worst slack max 17.57
    tns max 0.00
    max slew violation count 0
    setup violation count 0
    hold violation count 0

Top at 870 MHz: sign-off and the project's checks
-------------------------------------------------

``make signoff-top`` ran sign-off on the touch-up's database with the configurations of 1399bb8 (power and IR at
SS). Every check that judges the design passed, and only the record check failed, because ``runs/signoff.csv``
still holds the earlier top::

    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed          drop/VDD 2.0911 %, drop/VSS 1.8019 % (at most 2.2)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3372 s
    FAIL  record       17 of 18 items passed
            fail cell_area_um2: 6121, recorded as 5985.8 (within 120)
    figures: ... cell_area_um2=6121 ... power_mw=216.33 period_ns=1.1494 setup_slack_ns=0.013525 hold_slack_ns=0.005176 ...
    SIGNOFF FAIL ptr_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The cell area grew by the delay cells of the hold repair after the tree and the tap trees' buffers. Sign-off with
``--record`` on the same database (``signoff run signoff/ptr_top.toml -j 14 --record``, the command of ``make
signoff-top`` with more jobs) renewed ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1691 s
    figures: ... cell_area_um2=6121 wire_length_um=5.5478e+05 power_mw=216.33 period_ns=1.1494 setup_slack_ns=0.013525 hold_slack_ns=0.005176 ...
    SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make scan-shift`` on the final netlists::

    SCAN SHIFT PASS: chain lengths bank 1131/1131/1131/1132; top 5223/5223/5223/5223/5222/5223/5223/5223

``make check-targets`` (the bank passes as before)::

    ptr_top: spine utilization 25.1% of the 23943.7 um2 of rows between the bank rows
    ptr_top: SLVT 2297 of 43067 cells (5.3%, the target's measure), 4.2% of the cell area
    ptr_top: slow corner, 5325 top registers on clk: 450.4 to 490.8 ps, mean 476.9 ps
    FAIL ptr_top: top registers against bank port registers skew by up to 49.5 ps, over 30 ps
    ptr_top: largest skew between axi_clk and clk at the crossing registers 23.0 ps
    ptr_top: slow corner, 2296 bank input pins: worst slew 246.6 ps at u_bank1/exe_data[18], 0 over 320 ps
    check-targets ptr_top: FAIL

``make flat-timing``::

    flat slow func: setup WNS 10.1 ps, hold WNS 28.0 ps, 0 failing endpoints
    FAIL flat slow func: 24 pins over their slew limit, up to 393.5 ps at _37166_/A2
    flat fast func: setup WNS 145.2 ps, hold WNS 6.2 ps, 0 failing endpoints
    FAIL flat fast func: 8 pins over their slew limit, up to 329.5 ps at bank_out_u_bank3_maint_resp_data_18_/A

The shift mode gives the same slews and hold. ``_37166_/A2`` is ``maint_resp_data[82]``, bit 18 of ``u_bank1``'s
maintenance response. In the bank's final database the BUFx2 output buffers of the 64 ``maint_resp_data`` ports
stand up to 144.6 um from their pins (``maint_resp_data[3]``), so each drives the wire across the bank (design review
T27). The flat report names only the worst pin, so the other 23 have not been listed. Slacks across the bank boundary rest on the SRAMs' typical-only views and are
estimates.

The ECO's clock trim, tried by hand
-----------------------------------

The skew comes from the extracted clock reaching the top registers earlier, against the bank pins, than the tree
stage's estimate had them. The ECO round has a clock trim on the extraction (``clock_trim.tcl``), switched off since
an earlier round left routing markers at its delay buffers. We ran the round by hand with ``ECO_CLOCK_TRIM=1`` in a
variant of its own (``ecotrim``), on the same start database. The trim found all 608 clk leaves early and added
1,058 delay buffers, and its estimate put the top registers 172.9 to 186.8 ps after the mean bank clock pin. The
round then changed or added 1,169 cells and rerouted 1,447 nets. Its route stopped on a pin without access point
(``g_lane[1].u_decision.g_entry[8].tag[9]`` SI) in its third iteration, and the retry kept 320 markers (169 of them
shorts on M2) from its fifth iteration to its 64th, so we stopped it, and the trim stays off.
