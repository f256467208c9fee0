# santolina-ptr

santolina-ptr is the pre-trade position-limit engine of a clearing-broker risk gateway ASIC, in ASAP7. Two order
lanes deliver one 128-bit descriptor a cycle each. Every order leg is checked against the positions and limits of one
trader-contract slot in one of eight hardened bank partitions (`ptr_bank`, 512 slots and ten SRAM macros each), a
passing leg reserves its working quantity, calendar spreads are joined so that both legs commit or the passed one is
released, and a 32-bit decision returns in order per lane. Execution reports move quantity from working to filled, and
an AXI4-Lite slave loads limits, reads slots, holds the kill switch and reads the counters. The 870 MHz revision is
signed off first, and the 900 MHz revision is to be reached by timing ECO rounds on the routed databases.

![Rebuilt top routed, before its ECO round: eight banks around the spine, channel repeaters, fill left out](runs/ptr_top_route_4.png)

The specification is in `doc/` (plan, interface, integration notes, design review, models). Runs and their records
are in `runs/`.

## Targets and measured results

The design is **not signed off**. The bank partition is signed off at 870 MHz: its whole sign-off run gives SIGNOFF
PASS after the third ECO round (runs/bank_eco_3.rst), and again on a rebuild by `make` from an empty build folder,
whose databases and views are byte-equal to the signed-off ones (runs/bank_rebuild_1.rst). The top reached GDS in
top_route_2 (runs/top_route_2.rst). Its faults are fixed in the RTL and the flow (doc/design_review.rst, T1 to T9),
and a first rebuild stopped in a detailed route that did not converge (runs/top_route_3.rst). The second rebuild
reached GDS with no router violation, and on its database before the ECO round equiv, crossings, rtl, routing, grid and ir pass,
setup reads +17.0 ps and hold -5.4 ps (runs/top_route_4.rst). Its open items stand in `signoff/pending`. The figures below come from the runs named, at the commits named. Figures that rest
on the SRAM macros' typical-only views, or on parasitics estimated before extraction, are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Orders per cycle, legs in different sub-banks | 2.0 | 2.000 | sign-off bench, 6b4d976 | met in RTL simulation |
| Same-slot legs per cycle | 1.0 | 1.000 | sign-off bench, 6b4d976 | met in RTL simulation |
| Latency, order in to decision out, uncontended | at most 13 cycles | 10 | sign-off bench, 6b4d976 | met in RTL simulation |
| Core clock, bank | 870 MHz (1.1494 ns) | setup +10.1 ps in sign-off (SS, both modes) | runs/bank_eco_3.rst, 24560b0; runs/bank_rebuild_1.rst, 7a853dc | met (estimate: SRAM views are typical only) |
| Hold, bank | 0 ps | +9.6 ps in sign-off (FF) | runs/bank_eco_3.rst, 24560b0; runs/bank_rebuild_1.rst, 7a853dc | met |
| Core clock, top | 870 MHz | -54.8 ps in sign-off on top_route_2 (report and AXI inputs); +17.0 ps in sign-off on the rebuilt top before its ECO round | runs/top_route_2.rst, 2b53037; runs/top_route_4.rst, 3963b75 | met before the ECO round; the whole run is still to come |
| Hold, top | 0 ps | -0.014 ps in sign-off on top_route_2 (2 shift endpoints); -5.4 ps in sign-off on the rebuilt top before its ECO round (86 endpoints) | runs/top_route_2.rst, 2b53037; runs/top_route_4.rst, 3963b75 | open: the ECO round repairs hold |
| Cells per partition | 26,000 planned | 36,198 synthesized, 41,103 routed | runs/bank_eco_3.rst | corrected plan: about 36,000 |
| Cells at the top | 18,000 planned | about 36,000 own logic cells synthesized, 42,361 routed | runs/top_route_2.rst | corrected plan: about 36,000 |
| Partition utilization | 52% | 53.5% (cells and macros in the core, without taps and fill) | check-targets on bank_eco_3 | met (52% +/- 3 points) |
| Spine utilization at the top | no target | 24.0% (cells over the spine's rows, without taps and fill) | check-targets on top_route_2, 2b53037; 23.9% at global route of top_route_3 | room for the 900 MHz ECO |
| SLVT share per level | at most 28% | bank 9.7% of cells, top 5.1% (routed) | check-targets on bank_eco_3 and top_route_2 | met |
| Channels between partitions | at most 12 um | 9.984 um, repeaters and tie cells only | check-targets and placement on top_route_2 | met |
| Bank insertion at port registers | about 200 ps, slow | 174.1 to 189.7 ps, mean 182.3 ps | check-targets on bank_eco_3 | met |
| Top registers against bank port registers | within 30 ps | 66.5 ps on the extracted top_route_2; 27.9 ps at global route of top_route_3 (estimate) | runs/top_route_2.rst, 2b53037; runs/top_route_3.rst, b000be6 | open: the extracted clock and its trim are still to run |
| `axi_clk` against `clk` at the crossing registers | balanced | 39.7 ps on the extracted top_route_2; 23.9 ps at global route of top_route_3 (estimate) | runs/top_route_2.rst, 2b53037; runs/top_route_3.rst, b000be6 | open |
| Static IR drop | 2.2% top, 0.3% bank (2.5% per rail) | bank 0.21% in sign-off; top 1.69% VDD, 1.46% VSS in sign-off on the rebuilt top before its ECO round (2.48% and 2.26% on top_route_2) | runs/bank_rebuild_1.rst, runs/top_route_4.rst | met at both levels (top before its ECO round) |
| Coverage | 90% lines and branches | passes in sign-off on both levels | sign-off coverage, 6b4d976 | met |
| Mutants | 26 of 30, 14 of 20 in control | bank 27 and 19, top 27 and 20 | sign-off mutants, 6b4d976 | met |
| 900 MHz by ECO | 3% of instances per round | not started | | open |

`PENDING_SPREADS` is 12 (runs/bank_synthesis_sizing.rst).

## RTL freeze

The RTL was frozen at commit `8bd3301`. The bank's timing misses were closed in the flow (SRAM clock attachment,
resistance-aware layer assignment, ECO rounds). The top's first sign-off run on its layout gave the reasons for the
two RTL changes since, each named in its commit:

| Commit | Change | Reason |
|---|---|---|
| `66e6b35` | core reset synchronizer of four stages, the AXI ready gate on stage 2; core reset minimum 9 cycles | crossings report of top_route_2 |
| `fc3d695` | `scan_in[k]` joined through the four chains of `u_bank{k}` in the top RTL | equivalence report of top_route_2 |

Any other RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Outline at the freeze:

| Level | Size | Notes |
|---|---|---|
| Bank partition `ptr_bank` | 93.312 x 181.44 um | core 93.312 x 180.36 um, ten SRAMs in two columns, pins on the south edge |
| Die `ptr_top` | 413.248 x 430.880 um | two rows of four banks, 10 um channels, 60 um spine |

## Closed and open

- Closed: specification, review table, reference and Murphi models (`make model`), RTL at full size, the
  self-checking testbench (twelve runs, coverage and mutants passing in sign-off on both levels), constraints of both
  levels and modes, and the bank partition: GDS, a whole sign-off run with SIGNOFF PASS in both modes at every
  corner, and its own target checks.
- Closed, bank: a rebuild by `make` from an empty build folder equals the signed-off bank and passes sign-off
  (runs/bank_rebuild_1.rst).
- Top, done: GDS and a whole sign-off run of top_route_2. Its faults are fixed and each fix shown short of a routed
  top (doc/design_review.rst, T1 to T9): the reset synchronizer (crossings passes on a placed top), the bank chains
  joined in the RTL (equiv and rtl pass on a placed top, the scan shift on its netlist), repeaters on the channel
  wires and an estimate set to extraction (global route +30.45 ps), pins two tracks from straps, a grid for the 2.2%
  IR limit (1.69% on the old routed top), a clock tree laid out from the floorplan with a trim on the extracted
  clock (27.9 ps and 23.9 ps at global route), and a 10 ps hold margin in the ECO.
- Top, rebuilt: with the register-array mapping taken back (runs/top_route_3.rst) the top routed to 0 violations,
  and before its ECO round equiv, crossings, rtl and routing pass in sign-off (runs/top_route_4.rst).
- Open, top: the end of its ECO round with the clock trim (hold -5.4 ps and 38 slew misses before it), the whole
  sign-off run with its record, flat timing, check-targets on the extracted clock, and the scan shift on the final
  netlists.
- Open: the 900 MHz ECO rounds.
- Every item that sign-off judges and that fails stands in `signoff/pending` with its figure.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA and KLayout. `make model` needs the Debian package `rumur`.

The project's own checks stand beside sign-off and measure only what sign-off does not:

| Check | Make target | What it does |
|---|---|---|
| Targets | `check-targets` | partition utilization, channel widths, SLVT share, insertion and skew at port registers, clock-path slew where an SDC limits it |
| Flat timing | `flat-timing` | both final netlists linked, every level's SPEF read (the bank's once per instance), slow and fast corners, both modes |
| Scan shift | `scan-shift` | a pattern shifted through every chain of the final netlists of both levels |
| Four-state reset run | `xcheck` | no control output of the top is unknown after reset, in Icarus with a little traffic |
| Bank current in the top's IR | `top-ir-banks` | the top's static IR with each bank's current spread over its M5 pins and 2 mW for each SRAM, beside sign-off's, which puts a bank's whole current on one node |

Each was seen to fail on a bad input (`scan-shift-broken`, `xcheck-broken`, and the inputs named in the scripts).

## Test command

    bash .ci/run

It runs the model's self-test, then two lanes side by side: on the top, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis and `signoff run --early`; on the bank, the flow through placement with
its constraint gate, `signoff run --early`, the floorplan check and the same sign-off groups.

## Build

    make signoff        # every level from the sources to GDS, sign-off of both levels and the own checks
    make bank-views     # bank: synthesis to routing, ECO round, GDS and the views for the top
    make top-eco        # top: synthesis to routing, final report, the ECO round and GDS on the bank views
    make top-picture    # top: layout picture of the final database
    make top-ir         # top: static IR on the placed top from the bump sources
    make top-ir-banks   # top: the same with each bank's current spread over its supply pins
    make model          # Murphi models (outside CI)

The bank runs at 8 threads and the top at 7 (`NUM_CORES`), and each stage is redone only when the content of its
inputs changes. `build/` holds every result and is never committed.
