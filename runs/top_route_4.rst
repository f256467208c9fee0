Top route 4 (rebuilt top to GDS, before its ECO round)
======================================================

Run: ``make top-eco`` at 7 threads in a fresh checkout of ``3963b75`` (RTL ``fc3d695``), the same flow as top_route_3
with the word-by-word mapping of register arrays taken back, on the bank views of bank_rebuild_1. Sign-off groups ran
on the database before the ECO round (``route.odb`` and ``route.gds``, named with ``-D layout``). The ECO round
started after it and had not ended when this record was written, so its result is not judged here.

Global and detailed route
-------------------------

Global route had no overflow, and its repair ended at +21.93 ps of setup against the 30 ps margin. The spine
center held 181 to 277 AO and 65 to 191 AND cells a 20 um square, close to top_route_2. The detailed route converged
like top_route_2's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - last
   * - top_route_2
     - 22,159
     - 7,244
     - 6,114
     - 3 (M6 pins beside straps)
   * - top_route_3 (stopped)
     - 29,873
     - 13,535
     - 11,072
     - 1,103 at iteration 7
   * - This run
     - 23,049
     - 7,825
     - 7,001
     - 0 at iteration 10

The route took 1 h 30 min.

Sign-off groups before the ECO round
------------------------------------

::

    FAIL  equiv        6 of 7 items passed      (only the pending row ptr_top:equiv: nothing fails under it)
    FAIL  crossings    3 of 4 items passed      (only the pending row)
    FAIL  rtl          6 of 7 items passed      (only the pending row)
    FAIL  routing      5 of 6 items passed      (only the pending row)
    PASS  grid         7 of 7 items passed
    FAIL  ir           2 of 3 items passed      (only the pending row)
        pass drop/VDD: 1.6939 % (at most 2.2), 11.9 mV at u_bank0 (51.36, 336.15)
        pass drop/VSS: 1.4597 % (at most 2.2), 10.2 mV at u_bank0 (51.168, 336.15)
    OPEN  slack        28 of 30 items passed
        fail hold/func/FF: -0.005391 ns, u_maint.read_limit_word[34]$_DFFE_PP_/QN to u_axi.g_data[5].value[14]$_SDFF_PN0_/D; 86 of 13580 endpoints miss
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 38 pins over; worst _35281_/Y 0.3935 ns (at most 0.32)
    figures: period_ns=1.1494 setup_slack_ns=0.016976 hold_slack_ns=-0.005391

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, before the ECO round)
     - top_route_2
     - This run
   * - Setup, SS (ps)
     - -54.8
     - +17.0
   * - Hold, FF (ps)
     - -0.014 (2 endpoints)
     - -5.4 (86 endpoints)
   * - Slew misses at SS
     - 114, up to 0.593 ns
     - 38, up to 0.394 ns
   * - Router violations
     - 3
     - 0
   * - Static IR, VDD / VSS (%)
     - 2.48 / 2.26
     - 1.69 / 1.46
   * - equiv, crossings, rtl
     - fail
     - pass

The channel repeaters and the estimate set to extraction turned the report and AXI paths from -54.8 ps to a setup
slack of +17.0 ps. The remaining hold and slew misses are what the ECO round repairs.

Pictures
--------

runs/ptr_top_route_4.png shows the routed database before the ECO round, and runs/ptr_top_route_4_channel.png the
north mouth of the center channel with its repeater stations. Both were drawn with the settings of ``make
top-picture`` (fill, decaps and taps left out) from a DEF of ``route.odb``, since that target draws the database
after the ECO round.

ECO round
---------

The ECO round's log, up to its reroute, read::

    [INFO FLW-0952] Moved 0 pins clear of the straps.
    [INFO FLW-0946] Clock trim: 414 clk leaves lie over 5 ps before 520.6 ps.
    [INFO FLW-0949] Clock trim added 492 delay buffers.
    worst slack max 20.00          (after the setup repair, margin 20 ps)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min 7.45           (after the hold repair, margin 10 ps)
    [INFO FLW-0953] ECO changed or added 1018 cells.
    [INFO FLW-0954] Rerouting 1703 nets.

These are the repair's figures on the extraction with estimated parasitics for the changed nets, not sign-off's.

Not run
-------

The end of the ECO round, sign-off on its database (drc, lvs, clocks and the rest), flat timing,
check-targets on the extracted clock, the scan shift on the final netlist and the four-state reset run.
