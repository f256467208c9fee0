Top route 3 (rebuilt top, detailed route stopped)
=================================================

Run: ``make top-global-route`` and then ``make top-eco`` at 7 threads, in a fresh checkout of ``b000be6`` (RTL
``fc3d695``) with an empty build folder for the top and the bank's views of bank_rebuild_1 (equal to bank_eco_3).
The detailed route did not converge and was stopped in its ninth iteration, after 2 h 40 min, so this run has no
extraction.

Changes against top_route_2
---------------------------

- RTL: the core reset synchronizer has four stages and the AXI ready gate takes stage 2, and the top RTL joins
  ``scan_in[k]`` through the four chains of ``u_bank{k}``. The stitch places only the top's own flops before
  ``scan_out[k]``.
- Synthesis mapped register arrays word by word (``memory_collect``, ``memory_map``) ahead of coarse synthesis.
- Grid: M7 straps every 3.6 um, M8 and M9 at 2.0 um every 6.0 um. Pins keep two tracks from strap ends.
- Placement: a BUFx6f every 80 um at most on each report and AXI channel wire, held by dont_touch nets.
- Clock: trunks and binary trees placed from the floorplan, the tree builder below the taps only.
- Global route: the extracted M4 and M6 capacitance, and a setup margin of 30 ps in the repair.

Placement to global route
-------------------------

::

    [INFO FLW-0963] Cut the channel wires of 212 edge ports with 636 repeaters, 636 nets held.
    [INFO FLW-0935] Held 721 repeaters in the bank rows, 0 other cells left there.
    [INFO FLW-0940] Clock H-tree: center 206.42 215.46 um, hop 51.64 um.
    [INFO FLW-0930] Added 27 clock delay buffers.
    [INFO FLW-0931] The top holds 4050 hold buffers after the tree.

Global route had no overflow (653,140 um of wire). Its repair ended at +30.45 ps of setup against the 30 ps margin
and +10.0 ps of hold against the 10 ps margin. ``check-targets`` on the global-route database, with parasitics
estimated from placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_2 (tree estimate)
     - This run (global-route database, estimate)
   * - Top registers against bank port registers (ps)
     - 38.8
     - 27.9
   * - ``axi_clk`` against ``clk`` at the crossing registers (ps)
     - 31.0
     - 23.9
   * - Top registers, slow corner (ps)
     - 464.5 to 503.3
     - 479.2 to 517.2
   * - Utilization, cells and banks over the core (%)
     - 79.6
     - 79.6
   * - Spine utilization, cells over the spine's rows (%)
     - 24.0
     - 23.9
   * - SLVT share of cells (%)
     - 5.1
     - 5.0

Detailed route
--------------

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
   * - top_route_2
     - 22,159
     - 7,244
     - 6,114
     - 590
     - 124
     - 3
     -
     -
   * - This run
     - 29,873
     - 13,535
     - 11,072
     - 4,321
     - 2,690
     - 1,744
     - 1,386
     - 1,103

The violations after iteration 5 (797 end-of-line keep-outs, 454 shorts, 205 spacing, mostly on M2 to M4) all lay in
the spine center, at x = 200 to 240 um and y = 180 to 260 um. The nets with the most of them are select lines of
write multiplexers (AO32, AO33, AO221 and AND4 cells) with 20 to 45 loads, driven by placement buffers. A 20 um square
of the center held 250 to 474 AO and 120 to 396 AND cells, against 109 to 397 and 86 to 238 in top_route_2, while
the clock drivers there were about as many as before (129 BUFx24 against 119). The word-by-word mapping of register
arrays had added 279 AND4, 133 AO32 and 75 AO33 cells and placed the write multiplexers of the reorder store at the
center. Since the rtl check pairs every register on a placed top without it (below), the mapping was taken back
(``3963b75``) and the top is built again from synthesis.

Checks on placed tops
---------------------

These ran on scratch builds to global placement of the same RTL, not on this run's database:

- equiv: 2,320 of 2,320 macro inputs proved (32 differed in top_route_2), 5,583 registers, clocks and resets, and 112
  outputs. crossings: every item passes, the reset scheme included.
- rtl: 0 of 5,647 registers differ, with and without the word-by-word mapping.
- Scan shift on the placed netlist and the bank's final netlist: 4 bank chains of 1,131 or 1,132 flops and 8 top
  chains of 5,222 or 5,223 pass, and a netlist with one SI cut fails.
- Static IR of sign-off on top_route_2's routed database with this run's grid: 1.69% on VDD and 1.46% on VSS against
  2.2% (2.48% and 2.26% before). The cell power is that of the old netlist, and the new grid there was not routed
  around, so this is an estimate. ``make top-ir-banks``, with each bank's current over its M5 pins and 2 mW for each
  SRAM, read 0.79% and 0.58% at the bank taps and 1.14% and 1.72% at the top's cells.

Not run
-------

Extraction, the ECO round with its clock trim, sign-off, flat timing, check-targets on the extracted clock, and the
scan shift on the final netlist.
