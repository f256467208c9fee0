Bank 900 MHz, ECO round 2
=========================

Run: ``make bank900-round2`` at 8 threads on the database of round 1 (bank_900_round_1), which missed setup by
9.5 ps on five maintenance read endpoints, then ``make bank900-views`` and a whole ``signoff run
signoff/ptr_bank_eco.toml``. Setup is still short after this round, by 4.5 ps on two endpoints. A third round made
it worse and was not kept (bank_900_round_3). Round 4 (bank_900_round_4) later started again from this round's
database and supersedes it, so the 900 MHz bank is the database of round 4.

Cause
-----

Every path left after round 1 starts at a register file of the far pair of sub-bank 1 (rows 0 to 127, at the
south end of the east column) and ends at ``u_maint.read_rest``. Its cells are SLVT already. Two parts of it can
still move:

- the capture register, an LVT SDFH whose setup time is 32 ps with the 50 ps slew that its AOI21 gives it. An SLVT
  register on the round 1 database gained 8 ps on ``read_rest[36]``.
- the register-file output, whose net runs about 120 um from the pin (y = 1 to 7 um) to the read mux (y = 122 to
  146 um). It shows as 55 to 84 ps on the first gate::

        1   30.1   20.1  239.8  462.2 v ...g_pair[0].g_half[0].u_macro/rdata_out[44] (fakeregfile_128x64)
        2    1.9   15.6   83.7  545.9 v _55596_/Y (AND2x2_ASAP7_75t_SL)

Fix
---

- ``capture_flops.tcl`` lists, at SS, the LVT registers whose D input is under the 15 ps margin (53), and at FF
  with ``scan_en`` free it swaps them all to SLVT and keeps a swap only where every hold path into and out of the
  register keeps 10 ps, more than the 9.7 ps worst of the start. 45 were kept. ``read_rest[34]`` stayed LVT with
  4.8 ps of hold.
- ``round_2.tcl`` then repeats the sizing of round 1 on the round 1 extraction and lists every register-file
  output net over 80 um with slack under the margin (31 nets).
- ``read_data_repeaters.tcl``, the hand edit of the apply session, puts a BUFx6f halfway between the pin and the
  centre of the loads of each listed net.

The first version judged the flops in the round's own session, with both corners loaded, and stopped with signal 11
in ``sta::Path::minMax``, because one path search freed the paths of the one before it. The flops are now judged in
one session a corner, each search read before the next.

Detailed routing of 89 nets converged to no violations in 24 minutes (1,570, 240, 230, 13, 1, 1, then 0), with a
peak of 18.2 GB. Most repeated nets gained 10 to 35 ps at the register-file pin. Three of them lost 1 to 9 ps, and
the worst path moved to one of those (``pair_data[138]``)::

    worst slack max -9.59
    [INFO RSZ-0051] Resized 21 instances: 1 up, 0 up match, 0 down, 20 VT
    worst slack max -4.54

The touch-up upsized one cell although its sequence holds only threshold swaps, and ``eco_vt_apply.tcl`` stopped
on it (``FLW-0944 ... changes the footprint``). The touch-up now gives such a cell its old master back before it
reads the slack, and the slack above is the one after that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2
   * - Setup, func SS (sign-off)
     - -9.5 (5 endpoints)
     - -4.5 (2 of 9,910 endpoints, TNS -6.8)
   * - Hold, FF (sign-off)
     - +9.7
     - +9.4
   * - Cells touched in the round
     - 986 (2.72%)
     - 175 (0.48%): 31 added, 7 resized, 137 threshold swaps
   * - SLVT share
     - 11.81%
     - 12.20%

The round check passed, with macros and the 68,203 supply shapes unchanged. The whole sign-off run on this
database failed on slack, power, ir and record::

    fail setup/func/SS: -0.004544 ns (at least 0), ...g_pair[0].g_half[0].u_macro/rdata_out[44] to
      u_maint.read_rest[34]$_DFFE_PP_/D; 2 of 9910 endpoints miss, by 0.006833 ns in all
    error run: runs/signoff.csv has no row for ptr_bank_eco: run once with --record, and commit it
    figures: ... cell_area_um2=5354.7 ... period_ns=1.1111 setup_slack_ns=-0.004544 hold_slack_ns=0.009444 ...
    SIGNOFF FAIL ptr_bank_eco (not signed off): 26 passed; failed: power, ir, slack, record

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen (against the round
1 database), placement, macros, grid, routing, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions and goals pass. Power and ir failed in that run because the bench's workload ran the clock
at the 870 MHz period. With ``power.workload`` set to the 900 MHz period in the configuration, a run of those two
groups passed: 70.73 mW, and a static drop of 0.20% on VDD and 0.22% on VSS against 0.3%. The record rows were not
written, because the database is not signed off.

Notes
-----

- The keys of the route and touch-up stages were written by hand, after ``read_data_repeaters.tcl`` learned to
  skip names that an earlier round had taken, after a comment of ``touch_up.tcl`` changed, and after
  ``apply.tcl`` took the shared ``eco_detailed_route`` procedure in place of its own copy of the same retry loop.
  None of these changes what the rounds did (no route met DRT-1231), and ``make bank900-views`` then reported
  every stage unchanged.
- The timing views for the top (``make bank900-views``) were written from this database, one corner a session,
  into ``build/ptr_bank_900``. They carry the 4.5 ps miss inside the bank, not at its ports.
- The check's failing case was run again on this database (``make bank900-check-broken``) and reported all four
  faults.
- Not run: flat timing across the top, the scan shift through the four chains and the project's target checks.
  Hold inside the bank is +9.4 ps, against the 4 to 6 ps that flat timing has been seen to lose.
