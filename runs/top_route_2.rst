Top route 2 (first GDS of the top)
==================================

Run: ``make top-eco`` at 7 threads, RTL ``8bd3301``, flow at ``2a7bbf0`` and the ECO stage after it, with
``BANK_VIEWS`` set to a copy of the bank views that the bank's second ECO version had written (the LEF is the same
as the signed-off bank's, and its Liberty arcs differ by less than a picosecond). The GDS merges the signed-off bank
(bank_eco_3), which sign-off also reads. A clean ``make`` builds the top on the signed-off bank's views instead.

Changes against top_route_1
---------------------------

- The pin placer keeps every supply strap that reaches a die edge out of reach (505 spans). The last detailed route
  of top_route_1 had ended with nine M6 spacing violations at west-edge pins beside the M6 straps.
- Global placement and a second legalization run with the bank-row blockages hard. Logic that the north and south
  pins had pulled into the center channels (222 cells in top_route_1, 38 of them flops) is moved to the spine edge
  and legalized again. After placement the channels held 387 repeaters and tie cells and no other cell::

    [INFO FLW-0936] Moved 218 cells from the bank rows to the spine edge.
    [INFO FLW-0935] Held 387 repeaters in the bank rows, 0 other cells left there.

- M6 straps are 0.544 um every 5.4 um and M7 straps every 10.8 um (were 0.288 um every 10.8 um and 21.6 um), for
  banks that draw about 100 mA each.
- The reset ports' input delay names the clock without the mean-arrival reference, so their 1000 ps bound holds
  the wire to the first synchronizer stage alone.
- The clock balance splits registers hung on a net beside buffers or gates (one register had stayed 100 ps early),
  aligns the banks to the middle of the top registers' range, trims each bank's last delay buffer by size, and pads
  the ``axi_clk`` tree from its port into the window of the top registers. The crossing measure counts registers
  only (clock gates had pulled the ``axi_clk`` mean down by 90 ps).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, late arrival, placement estimate)
     - top_route_1, run 3
     - This run
   * - Top registers after the tree (ps)
     - 318 to 429
     - 320 to 371
   * - Top registers balanced (ps)
     - 400 to 514
     - 464.5 to 503.3
   * - Bank pin plus insertion, eight banks (ps)
     - 496 to 511
     - 479.3 to 487.6
   * - Skew over top registers and bank port registers (ps)
     - 113.7
     - 38.8
   * - Crossing registers, clk / axi_clk (ps)
     - 480 to 513 / 406 to 548
     - 473 to 502 / 469 to 496
   * - Hold buffers after the tree
     - 4,584
     - 3,851

The bank trim left every bank within 3.7 ps of the middle on the placement estimate. The 30 ps of R4 is still
missed there: the top registers spread over 39 ps after padding, because leaves whose registers straddle the padding
window cannot be moved as a whole, and the delay steps are about 25 ps. On the extracted database the balance came
out worse (``check-targets`` on the final database before the ECO round)::

    ptr_top: slow corner, u_bank3/clk at 261.0 ps, port registers 435.1 to 450.7 ps
    ptr_top: slow corner, u_bank2/clk at 282.8 ps, port registers 456.9 to 472.5 ps
    ptr_top: slow corner, 5324 top registers on clk: 406.0 to 454.7 ps, mean 431.9 ps
    ptr_top: largest skew between a top register and a bank port register 66.5 ps
    ptr_top: slow corner, crossing registers: 330 on clk at 415.2 to 446.9 ps, 258 on axi_clk at 426.1 to 454.9 ps
    ptr_top: largest skew between axi_clk and clk at the crossing registers 39.7 ps

The routed trunk reaches the two east banks about 20 ps earlier than its estimate said, and the top registers
spread by 49 ps. The balance is judged on estimated wires only, so the next round must correct it on the routed
clock (delay buffers at the bank pins and on early leaves, in an ECO round with the extraction read).

Global and detailed route
-------------------------

Global routing had no overflow, setup +1.44 ps and hold +9.6 ps on its estimate, with M2 to M4 at 17 to 18% and M6
at 5.4% of their resources. Detailed routing took 1 h 50 min at 7 threads (26,393, 7,586, 6,328, 590, 124, then 3
violations to the last iteration, peak 16.4 GB). The three left were M6 spacing between west-edge pins and the new
M6 straps: the pin placer had kept one track (0.064 um) clear, and a strap of 0.544 um needs 0.072 um::

    violation type: Metal Spacing
    	srcs: net:ord1_desc[84] net:VDD
    	bbox = (0.0000, 193.1520) - (0.1070, 193.2160) on Layer M6

The extracted database (``make top-final``) missed setup by 50.8 ps (TNS -1,510 ps) and had 114 slew misses
at the slow corner, all on the report and AXI inputs. With no logic in the channels, the buffer at each pin drove the
whole channel wire of about 180 um to the spine, which the global-route estimate had not shown::

    Startpoint: exe_valid (input port clocked by clk)
     1   35.69   15.13   35.10 1027.10 v wire7486/Y (BUFx12_ASAP7_75t_L)
                381.88  126.11 1153.21 v place10404/A (BUFx6f_ASAP7_75t_SL)
    ...
                                -50.83   slack (VIOLATED)

ECO round
---------

``flow/ptr_top/eco.tcl`` runs on the routed and extracted database as the ``top-eco`` stage. It moves each signal
pin that breaks a strap's spacing to the nearest free track (three pins, by 2.2 to 5.2 um), repairs slew on the
extraction, repairs setup in functional mode with threshold swaps and upsizing and a margin of 20 ps, repairs hold
on the flow's constraints with 10 ps, and routes the touched nets again::

    [INFO RSZ-0038] Inserted 100 buffers in 112 nets.
    [INFO RSZ-0051] Resized 37 instances: 6 up, 0 up match, 0 down, 31 VT
    worst slack max 20.46
    [INFO RSZ-0032] Inserted 205 hold buffers.
    [INFO FLW-0953] ECO changed or added 355 cells.
    [INFO FLW-0954] Rerouting 695 nets.

Sign-off before the ECO round
-----------------------------

Sign-off was run on the final database before the ECO round, with its timing, layout and power groups but not the
bench, equivalence, gate-level simulation, DRC or LVS (``--only placement,grid,structure,macros,crossings,design,
parasitics,electrical,slack,corners,routing,exceptions,constrained,clocks,sdc,power,ir,levels``). Placement, grid,
macros, parasitics, corners, clocks, power, design, constraints, exceptions, SDC and levels passed. These did not::

    fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": dec0_data[30], ...
    fail reset/rst_n: rst_n to u_core_reset.stage[0]: stage 1 of 2 (u_core_reset.stage[0]) must feed one
      flip-flop of its own clock and nothing else, and feeds u_axi.s_axi_arready, u_axi.s_axi_awready,
      u_core_reset.stage[1]
    fail slew/func/SS: 114 pins over; worst _42636_/C 0.5932 ns (at most 0.32)
    fail setup/func/SS: -0.054814 ns (at least 0), exe_valid to u_exe_ingress.entry_data[1][76]$_DFFE_PP_/D;
      66 of 13580 endpoints miss
    fail hold/func/FF: -1.4e-05 ns (at least 0), u_repeater.credit_exe[0]$_SDFF_PN0_/QN to
      u_repeater.credit_exe[2]$_SDFF_PN0_/SI; 2 of 13578 endpoints miss
    fail drop/VDD: 2.4789 % (at most 2), 17.4 mV at u_bank3 (361.248, 336.15)
    fail drop/VSS: 2.2579 % (at most 2), 15.8 mV at u_bank0 (51.168, 336.15)
    fail rules/Metal_Spacing/M6: 3 ... VDD and ord0_desc[29] at 0.042 225.576 um, ...

- The reserved decision bits and the low bit of the AXI responses are constant by design and are now listed under
  ``[[allow]]`` with their reasons.
- The crossing finding is a fault in the RTL. The AXI slave gates its ready registers for core-side addresses with
  the first stage of the core reset synchronizer, so that the gate closes two ``clk`` edges before the core logic
  enters reset. That stage may be metastable, and it must feed only the second stage. The fix needs an RTL change
  and a new top netlist, and is the reason for the next change after the freeze.
- The drop analysis puts each bank's whole current (25.7 mW, its logic and ten SRAMs at the specification's 2 mW)
  on one M1 node at the bank's center (``ir/VDD.voltage.csv``: ``u_bank3,VDD,M1,361.2480,336.1500``), while the bank
  takes its supply through 31 M5 straps over its whole area. The 2.48% is the drop at that node. How much of it the
  real spread of the current would remove has not been measured.
- Setup, hold, slew and the three pin spacings are what the ECO round addresses.

The check-targets run on the same database measured utilization 79.6% (the top's is not judged), SLVT 5.1% of cells
and channels of 9.984 um. The center channels held 187 and 132 buffers, and seven other cells on the north side
that the repairs after placement added.

The first ECO attempt stopped in its detailed route after 55 minutes with DRT-1231 (no access point on
``g_lane[0].u_decision.g_entry[12].tag[18]$_DFF_P_/SI``). The script now removes the wires of that instance's nets and
routes again when it meets the error, and the hold margin went from 10 to 5 ps (20 hold buffers in place of 205).

Whole sign-off run before the ECO round
---------------------------------------

``signoff run signoff/ptr_top.toml -D layout=build/top_base_final`` judged a copy of the final database before the
ECO round, with every group, while the round ran (about 40 minutes, 2,391 s of it in DRC)::

    SIGNOFF FAIL ptr_top (not signed off): 19 passed; failed: gatesim, antenna, drc, lvs; open: equiv, rtl,
      crossings, routing, ir, slack, electrical, record; not applicable: frozen, rebuilt, faults

Gate-level simulation, antenna, DRC (370 of 1,848 windows, no judged marker) and LVS (metal and vias traced to the
pins) failed only because their pending rows, written before the run, had nothing under them; the rows are gone.
Lock, size, placement, structure, design, grid, parasitics, corners, macros, bench, coverage, mutants, exceptions,
constrained, clocks, SDC, power, levels and goals passed. Besides the slack, slew, routing, IR and crossings findings
above, two more checks failed:

- equiv: 32 bank scan inputs differ from the synthesized netlist, because the chain stitch rewires them from their
  tie-offs. Listing them under ``[[inserted]]`` was tried and refused (``u_bank*/scan_in* matches no port of the final
  netlist``), since that entry takes only top ports, so the miss stays open.
- rtl: 2,681 registers found no partner or differed. The 2-D register arrays of the decoder and the report broadcast
  (``credit_count``, 192 registers), ``leg_data`` and ``leg_b`` have no partner by name in the final netlist, and the
  registers that read them are then unmatched in turn. Four ``entry_done`` registers of the join store differ and 22
  have no partner. This has not been analysed yet. The final netlist matches the synthesized one (equiv) and passes
  the bench in gate-level simulation, which is not a proof against the RTL.

The top's figures are not in ``runs/signoff.csv`` yet. They go there with the whole run of the database after the
ECO round.

The scan shift simulation passed through the bank's four chains (1,131 and 1,132 bits) and the top's eight chains
(5,222 and 5,223 bits) of the final netlists of the bank and of the top before the ECO round.

Flat timing
-----------

``make flat-timing FINAL_FROM=signoff`` linked both final netlists of that sign-off run (the top before its ECO
round), read the top's SPEF and each bank's with ``-path`` per instance, and timed both modes at both corners::

    flat slow func: setup WNS -44.6 ps, TNS -1208.9 ps, 52 failing endpoints
    flat slow func: hold WNS 1.8 ps, TNS 0.0 ps, 0 failing endpoints
    flat slow shift: setup WNS 958.2 ps ... hold WNS 4.9 ps, 0 failing endpoints
    flat fast func: setup WNS 102.9 ps ... hold WNS -0.0 ps, 2 failing endpoints
    flat fast shift: setup WNS 978.5 ps ... hold WNS -0.0 ps, 1 failing endpoints

The setup misses are the report and AXI input paths that sign-off also reports (``u_exe_ingress.entry_data`` at
-44.6 ps, ``u_axi.s_axi_rdata`` at -40.2 ps), and the hold misses are the same two top registers, below 0.1 ps. The report lists the ten worst
endpoints of each group, and every one listed is a top register on those paths. Hold at the slow corner and in
shift mode passes everywhere, banks included.
The SRAM delays come from typical-only views, so these are estimates. 2,753 drivers had no parasitics, none of
them with loads.

runs/ptr_top_route.png shows the routed top of this run.
