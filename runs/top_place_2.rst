Top placement on the bank's own views
=====================================

Run: ``make top-place`` at 8 threads, RTL commit ``8bd3301``, flow commit ``43f308c``, on the bank views written from
the bank's clock-tree database (``bank-views``, slow and fast in a session each). Parasitics are estimated from
placement and the top's clocks are ideal, so the slacks are estimates.

The flow's own SDC leaves ``scan_en`` free with a 50% input delay, so that the flow repairs hold on the shift paths.
Its report is therefore led by ``scan_en`` fanning out to the scan-enable and clock-gate pins, a path that does not
exist in either sign-off mode (``scan_en`` is held at 0 in ``func``, and ``shift`` runs at 10 ns)::

    detailed place report_wns
    wns max -190.00
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_lane[0].u_decision.g_entry[6].tag[19]$_DFF_P_

Timed with the functional SDC (``constraints/ptr_top_func.sdc``, ``scan_en`` held at 0) on the same database::

    wns max -19.76
    tns max -19.76
    u_exe_broadcast.exe_valid[4]$_SDFF_PN0_/D  1082.89  1102.65  -19.76 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in views (top_place_1)
     - Bank views (this run)
   * - Functional setup WNS, slow
     - +80.6 ps
     - -19.8 ps
   * - Functional setup TNS, slow
     - 0
     - -19.8 ps
   * - Flow SDC setup WNS, slow
     - +49.0 ps
     - -190.0 ps

The one functional miss is the execution-report broadcast of bank 4, from the north ingress entry through the credit
check to the per-bank valid register. The next run should give ``scan_en`` a functional input delay in the flow SDC
for setup, since the flow spends its repair effort on a path that sign-off never times, and move the report credit
check off the ingress entry select.

The fast view of the bank shows a clock-to-output of -0.38 ps on ``credit_lane0`` (hold report of this run), which
cannot be right for a register output behind a 147 ps tree. The views are not trusted for hold until that is
understood. Not run: clock tree, routing, static IR.

runs/ptr_top_place.png shows this placement.
