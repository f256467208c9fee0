Top ECO 2 (the ECO round again, and a touch-up with the clock trim and the bank input slew)
==========================================================================================

Run: ``make top-touchup`` at 7 threads in a build of its own, on the routed top of top_route_4. The ECO stage ran
again at ``d3a4ab0``, because its script now calls the shared detailed-route procedure. Two touch-ups followed on
its database: A at ``4d418ef`` (clock trim by threshold twins, split buffers halfway to the driver) and B at
``119bcbc`` (A, with the bank views' input pins given the library's slew limit).

ECO round
---------

The round repeated top_eco_1's second attempt. The router took the same course to 0 violations::

    Number of violations: 1970, 856, 804, 7, 3, 3, 0

and the touch-ups start from its extraction at setup +6.0 ps and hold -0.86 ps on the flow's constraints.

Touch-up A: clock trim
----------------------

The trim (``flow/ptr_top/clock_vt_trim.tcl``) measures each sink as check-targets does, the middle of the early
and late arrival at the slow corner, and swaps an LVT clock cell to its SLVT twin where all the sinks below it are
late. The bank clock pins are drawn to the earliest one first, and then the top registers and the axi_clk
registers are drawn into their windows. A swap that takes a sink under the lower bound, or a data input behind it
more than 12 ps short of setup, is taken back. The database holds no RVT cells, so nothing can be made later by a
threshold swap, and the early registers (the 1,536 behind the decision-entry clock gates, from 472.8 ps) stay as
they are::

    Clock Vt trim, before: bank clock pins 304.4 to 317.4 ps, top registers 472.9 to 526.3 ps, skew to the bank port registers 47.9 ps.
    Clock Vt trim, before: clk crossing registers 485.0 to 507.0 ps, axi_clk registers 498.5 to 520.8 ps, skew 35.7 ps.
    Clock Vt trim, after: bank clock pins 304.4 to 306.5 ps, top registers 473.0 to 503.0 ps, skew to the bank port registers 24.5 ps.
    Clock Vt trim, after: clk crossing registers 485.1 to 501.4 ps, axi_clk registers 498.5 to 510.0 ps, skew 24.9 ps.
    Clock Vt trim swapped 42 clock cells to SLVT.

The 42 cells are three bank-tree buffers (``clk_bank_half1``, ``clk_bank_column0`` and ``column2``), 30 leaf
buffers, four branch buffers and a delay buffer (``clkdelay_10``) of the clk register taps, and two delay buffers
and two branch buffers of the axi_clk tap 1 registers. A setup repair by
threshold swaps then took back the one order input that the earlier leaves left short. A twin keeps its footprint
and pins, so the touch-up keeps the wires of every cell that only changed threshold.

The first attempt stopped in that setup repair with ``EST-0104 inconsistent parasitics state``: the trim's swaps
had left their nets marked for estimation while the extraction stood. The parasitics are now estimated and the
extraction read again after the trim, as after every other edit in the touch-up (T15).

On touch-up A's database:

- sign-off's timing groups (``--only electrical,slack``): setup +10.3 ps, hold +0.32 ps, slack PASS; electrical
  passes its 13 items and failed only because the pending row ``ptr_top:electrical`` had nothing left under it.
- check-targets: 24.1 ps between the top registers (472.8 to 502.4 ps) and the bank port registers (478.3 to 495.8
  ps), and 27.6 ps between axi_clk and clk at the crossing registers, both under 30 ps. The trim's own figures
  came from the round's extraction, and the new one reads 2.7 ps more at the crossing.
- scan shift passes on every chain of both levels.

Bank input slew
---------------

Flat timing on the joined nets (T12) found 536 pins over their slew limit at SS, most of them at the first cell
behind a bank input. Read on the top alone with the bank views, the same nets reach the bank pins at the same
slews::

    u_bank3/leg_data[62] slew_max 690.7
    u_bank7/leg_data[62] slew_max 682.4
    bank input pins over 320 ps: 329, worst 690.7

The views give their input pins no ``max_transition``, so neither the top's repairs nor sign-off's electrical group
judge them. The drivers are small placement buffers (28 BUFx2 and 20 BUFx3 among the first 60 nets) with 160 to
370 um of wire to two to six banks. check-targets now measures every bank input pin, and fails on touch-up A::

    ptr_top: slow corner, 2296 bank input pins: worst slew 690.6 ps at u_bank3/leg_data[62], 332 over 320 ps
    FAIL ptr_top: 332 bank input pins exceed 320 ps of slew, up to 690.6 ps at u_bank3/leg_data[62]

Flat timing on touch-up A, with the stitched SPEF and the case of shift mode on the flops' SE pins (T16):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Pins over their slew limit
   * - slow func
     - +9.3
     - +20.1
     - 536, up to 690.7 ps at ``u_bank3/hold13374/A``
   * - slow shift
     - +851.7
     - +20.1
     - 536
   * - fast func
     - +152.2
     - +0.3
     - 210, up to 640.6 ps
   * - fast shift
     - +905.9
     - +0.3
     - 210

Touch-up B reads copies of the bank views in which every input pin carries the library's 320 ps, so its first slew
repair takes those nets as well::

    [INFO RSZ-0034] Found 363 slew violations.
    [INFO RSZ-0039] Resized 22 instances.
    [INFO RSZ-0038] Inserted 613 buffers in 363 nets.
    [INFO FLW-0956] Touch-up changed or added 638 cells.
    [INFO FLW-0957] Rerouting 982 nets.

against 140 nets and 61 buffers in touch-up A.

The router took one iteration fewer than touch-up A (5,059, 850, 653, 11, 0 violations, against 2,261, 569, 507,
10, 1, 1, 0), in 64 minutes at a peak of 18.8 GB. The trim made the same 42 swaps, and the final report of the stage,
which reads the same copies of the views, counts no slew violation.

Results of touch-up B
---------------------

The database of touch-up B is ``build/ptr_top/final.*`` of the run's build, copied aside, and every figure below
comes from it.

A whole sign-off run, ``signoff run signoff/ptr_top.toml -j 10 -D layout=COPY --record``, on it::

    figures: ... cell_area_um2=5985.8 wire_length_um=5.5817e+05 power_mw=215.19 period_ns=1.1494
             setup_slack_ns=0.013041 hold_slack_ns=0.000359 timed_endpoints=27392 exceptions=6 excepted_endpoints=8
    SIGNOFF PASS ptr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every group passed, electrical (13 items) and slack (30) among them, and drc, lvs, equiv, rtl, crossings, routing,
ir, gatesim, bench, coverage, mutants and levels. The figures are in ``runs/signoff.csv``. Hold at FF is +0.36 ps, on
the order-input paths whose hold delay cell the setup repair after the trim swapped to SLVT.

check-targets::

    ptr_top: slow corner, 5325 top registers on clk: 472.8 to 502.2 ps, mean 487.3 ps
    ptr_top: largest skew between a top register and a bank port register 24.2 ps
    ptr_top: largest skew between axi_clk and clk at the crossing registers 27.7 ps
    ptr_top: slow corner, 2296 bank input pins: worst slew 306.8 ps at u_bank3/exe_data[12], 0 over 320 ps
    check-targets ptr_top: PASS

The scan-shift simulation passes through every chain of both levels (bank 1131, 1131, 1131, 1132; top 5223 seven
times and 5222).

Flat timing on the joined nets:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Pins over their slew limit
   * - slow func
     - +10.1
     - +20.1
     - 133, up to 668.6 ps at ``place9588/A``
   * - slow shift
     - +868.4
     - +20.1
     - 133
   * - fast func
     - +157.9
     - -0.4 (2 endpoints, ``g_lane[0].u_ingress.entry_data[0][119]`` and ``[118]``)
     - 42, up to 586.8 ps
   * - fast shift
     - +926.3
     - +0.4
     - 42

Of the 133 pins at SS, 123 are the first top cell on a net that a bank output drives (``maint_resp_data``, 60 to 75
um of the top's wire to the spine), where the bank's view gives about 290 ps and the joined net 669 ps. The bank's
output buffers were sized in its own sign-off for a 5 fF load. The other ten are input buffers just inside a bank
pin (321 to 373 ps), behind pins that the top now holds under 320 ps, so the limit at the pin leaves no room for the
bank's own wire. The two hold misses are the order-input paths that sign-off reads at +0.36 ps, 0.7 ps apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_eco_1 (recorded)
     - Touch-up A
     - Touch-up B
   * - Setup, SS (sign-off)
     - +5.4
     - +10.3
     - +13.0
   * - Hold, FF (sign-off)
     - +4.4
     - +0.32
     - +0.36
   * - Slew misses in sign-off
     - 13
     - 0
     - 0
   * - Bank input pins over 320 ps (check-targets)
     - 329 (own session)
     - 332
     - 0 (worst 306.8 ps)
   * - Top registers against bank port registers
     - 47.8
     - 24.1
     - 24.2
   * - axi_clk against clk at the crossing registers
     - 35.1
     - 27.6
     - 27.7

What stays open
---------------

- Flat timing fails: 133 slew misses at SS (42 at FF), on bank-output nets and behind bank input pins, and hold at
  FF 0.4 ps short at two order inputs. The next touch-up should hold the bank input pins to a lower limit (280 ps
  leaves about 40 ps for the bank's wire), keep more hold margin on the order inputs than 3 ps, and the bank's port
  budgets should carry the top's measured output loads, so that its output buffers are sized for them.
- The bank views should carry the input slew limit themselves when the top is next built from its floorplan, so
  that sign-off judges those pins as well.
- The clock balance passes with little margin: 24.2 ps and 27.7 ps against 30 ps.
- After each edit the touch-up reads the round's extraction again, which gives a net that the edit changed its old
  wire: the 363 nets that the slew repair buffered keep their extracted network, loads that moved behind the new
  buffers included, until the reroute. The trim and the setup and hold repairs after it work on those stale figures,
  which is one reason why hold at FF came out at +0.36 ps from a 3 ps margin. A trial that measured the bank input
  slew again after splits saw the count rise for the same reason.

runs/ptr_top_eco_2.png shows the whole die after touch-up B, and runs/ptr_top_eco_2_channel.png the north mouth
of the center channel with its repeaters.
