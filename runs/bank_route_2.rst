Bank route 2 (GDS, sign-off and a timing ECO)
=============================================

Run: ``make bank-views`` at 8 threads, RTL ``8bd3301``, flow at ``6b46e03`` (the third attempt of
bank_route_1, restarted from global routing with resistance-aware layer assignment). It reached GDS and the timing
views, and ``signoff run signoff/ptr_bank.toml`` was run on it in full, in both modes and at every corner.

Global routing had no overflow, and its repair closed setup on the global-route estimate::

    Total          1452235        586815           40.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 415807 um
           0* | ... |  -58.428 |    -1417.9 |    -2723.2 |    248 | ...u_report_queue.g_entry\[5\].u_gate.u_cell/SE
        final | ... |   -1.676 |       -1.7 |       -2.6 |      2 | ...g_lane\[1\].u_queue.g_entry\[7\].u_gate.u_cell/SE

The two endpoints left are clock-gate test enables, which the flow times only because it leaves ``scan_en`` free.
Detailed routing converged to no violations in 1 h 47 min (16,072, 3,765, 3,052, 298, 68, 28, then 3 and 0). The
extracted database came out 27 ps short at the slow corner, on the read-data path from the pair select of a
position store through the execute logic to the maintenance read capture::

    Startpoint: g_sub_bank[1].u_sub_bank.u_positions.read_upper$_DFFE_PP_
    Endpoint: u_maint.read_rest[36]$_DFFE_PP_
      53.16  381.57 v place10420/Y (BUFx3_ASAP7_75t_L)
      73.66  455.22 v place10419/Y (BUFx10_ASAP7_75t_SL)
     148.23  603.46 v _55153_/Y (AND2x2_ASAP7_75t_L)
    ...
                                -27.14   slack (VIOLATED)

Sign-off on this database passed every check but two, both listed as pending: setup (-27.1 ps at SS in func, 129
of 9,910 endpoints) and slew (31 to 35 scan-enable pins of 0.33 to 0.37 ns against 0.32 ns, at every corner, on the
scan-enable tree that the flow sizes only against its own estimate). Gate-level simulation, equivalence, the RTL
match, structure, crossings, routing, antennas, DRC, LVS, IR drop and power all passed. Hold was +3.1 ps at FF.

ECO round 1
-----------

``flow/ptr_bank/eco.tcl`` reads the routed database with its extraction for both corners and repairs setup with
threshold swaps and upsizing only (buffering reads global routes that an incremental route on this database does
not provide, and stopped with RSZ-0074). Unchanged cells are locked during legalization, the wires of every net of
a changed cell are removed, and those nets are routed again::

       0* | ... |  -27.138 |     -286.9 |    -3377.4 |    402 | u_maint.read_rest\[36\]$_DFFE_PP_/D
    final | ... |   -4.176 |       -4.2 |       -4.6 |     18 | ...g_lane\[1\].u_queue.g_entry\[7\].u_gate.u_cell/SE
    [INFO RSZ-0051] Resized 140 instances: 42 up, 0 up match, 0 down, 98 VT
    [INFO FLW-0940] ECO changed or added 123 cells.
    [INFO FLW-0941] Rerouting 361 nets.

The endpoints left are again clock-gate test enables, which sign-off does not time.

The round was run with the commands of the ``bank-eco`` stage, typed by hand while the first sign-off run still read
the final files, and the stage key was then written from the same inputs, so a clean ``make`` runs it again. The
detailed route of the round converged in 55 minutes (2,202, 634, 568, 78, 55, 27, 17, 17, then 0 violations),
and the final report of the extracted result showed setup met and no hold miss::

    worst slack max 2.87
    tns max 0.00
    hold violation count 0

The whole sign-off run on the ECO result (``make bank-views``, then ``signoff run signoff/ptr_bank.toml --record``)
passed every check but electrical, whose scan-enable slew is unchanged and stays pending:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before the ECO round
     - After the ECO round
   * - Setup slack, worst mode and corner (ps)
     - -27.1 (129 endpoints)
     - +2.9
   * - Hold slack, worst mode and corner (ps)
     - +3.1
     - +3.3
   * - Cell area (um2)
     - 5,333.2
     - 5,334.9
   * - Power (mW)
     - 69.07
     - 69.07
   * - Scan-enable pins over the 0.32 ns slew limit
     - 31 to 35
     - 31 to 35

The project's own checks on the final bank: utilization 53.4% (cells and macros in the core), SLVT 9.1% of cells,
insertion at the 388 port registers 174.0 to 189.7 ps at the slow corner (mean 182.2 ps), and all four scan chains
(1,131, 1,131, 1,131 and 1,132 flops) shift a pattern through intact on the final netlist. These were run on the
database before the ECO round, which touched no register, clock buffer or scan connection.

The slew misses sit on the leaves of the scan-enable tree, which the flow sizes against its global-route estimate.
The next round should give the flow's design repair a slew margin (``SLEW_MARGIN``) or repair the tree on the routed
database. Hold inside the bank is only 3.3 ps, less than the 4 to 6 ps that flat timing has been seen to lose
against a block timed alone, and flat timing has not been run yet.

runs/ptr_bank_route.png shows the bank of this run.
