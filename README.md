# santolina-ptr

santolina-ptr is the pre-trade position-limit engine of a clearing-broker risk gateway ASIC, in ASAP7. Two order
lanes deliver one 128-bit descriptor a cycle each. Every order leg is checked against the positions and limits of one
trader-contract slot in one of eight hardened bank partitions (`ptr_bank`, 512 slots and ten SRAM macros each), a
passing leg reserves its working quantity, calendar spreads are joined so that both legs commit or the passed one is
released, and a 32-bit decision returns in order per lane. Execution reports move quantity from working to filled, and
an AXI4-Lite slave loads limits, reads slots, holds the kill switch and reads the counters. The 870 MHz revision is
signed off first, and the 900 MHz revision is to be reached by timing ECO rounds on the routed databases.

![Routed top before its ECO round, eight banks around the spine, fill left out](runs/ptr_top_route.png)

The specification is in `doc/` (plan, interface, integration notes, design review, models). Runs and their records
are in `runs/`.

## Targets and measured results

The design is **not signed off**. The bank partition is signed off at 870 MHz: its whole sign-off run gives SIGNOFF
PASS after the third ECO round (runs/bank_eco_3.rst). The top has reached GDS (runs/top_route_2.rst), and its open
items stand in `signoff/pending`. The figures below come from the runs named, at the commits named. Figures that rest
on the SRAM macros' typical-only views, or on parasitics estimated before extraction, are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Orders per cycle, legs in different sub-banks | 2.0 | 2.000 | sign-off bench, 6b4d976 | met in RTL simulation |
| Same-slot legs per cycle | 1.0 | 1.000 | sign-off bench, 6b4d976 | met in RTL simulation |
| Latency, order in to decision out, uncontended | at most 13 cycles | 10 | sign-off bench, 6b4d976 | met in RTL simulation |
| Core clock, bank | 870 MHz (1.1494 ns) | setup +10.1 ps in sign-off (SS, both modes) | runs/bank_eco_3.rst, 24560b0 | met (estimate: SRAM views are typical only) |
| Hold, bank | 0 ps | +9.6 ps in sign-off (FF) | runs/bank_eco_3.rst, 24560b0 | met |
| Core clock, top | 870 MHz | -54.8 ps in sign-off before the ECO round (report and AXI inputs) | runs/top_route_2.rst, 2b53037 | open: ECO round running |
| Hold, top | 0 ps | -0.014 ps in sign-off before the ECO round (2 shift endpoints) | runs/top_route_2.rst, 2b53037 | open: ECO round running |
| Cells per partition | 26,000 planned | 36,198 synthesized, 41,103 routed | runs/bank_eco_3.rst | corrected plan: about 36,000 |
| Cells at the top | 18,000 planned | about 36,000 own logic cells synthesized, 42,361 routed | runs/top_route_2.rst | corrected plan: about 36,000 |
| Partition utilization | 52% | 53.5% (cells and macros in the core) | check-targets on bank_eco_3 | met (52% +/- 3 points) |
| SLVT share per level | at most 28% | bank 9.7% of cells, top 5.1% (routed) | check-targets on bank_eco_3 and top_route_2 | met |
| Channels between partitions | at most 12 um | 9.984 um, repeaters and tie cells only | check-targets and placement on top_route_2 | met |
| Bank insertion at port registers | about 200 ps, slow | 174.1 to 189.7 ps, mean 182.3 ps | check-targets on bank_eco_3 | met |
| Top registers against bank port registers | within 30 ps | 66.5 ps on the extracted top (38.8 ps on the tree's estimate) | runs/top_route_2.rst | open |
| `axi_clk` against `clk` at the crossing registers | balanced | 39.7 ps at the crossing registers | runs/top_route_2.rst | open |
| Static IR drop | 2.0% top, 0.5% bank (2.5% per rail) | bank 0.21% in sign-off; top 2.48% VDD, 2.26% VSS in sign-off, each bank's current on one node | runs/bank_eco_3.rst, runs/top_route_2.rst | open at the top |
| Coverage | 90% lines and branches | passes in sign-off on both levels | sign-off coverage, 6b4d976 | met |
| Mutants | 26 of 30, 14 of 20 in control | bank 27 and 19, top 27 and 20 | sign-off mutants, 6b4d976 | met |
| 900 MHz by ECO | 3% of instances per round | not started | | open |

`PENDING_SPREADS` is 12 (runs/bank_synthesis_sizing.rst).

## RTL freeze

The RTL is frozen at commit `8bd3301`, the last change to `rtl/` and `macros/`. The bank's timing misses were closed
in the flow (SRAM clock attachment, resistance-aware layer assignment, ECO rounds). The top's first sign-off run on
its layout found one fault in the RTL: the AXI slave's core-side ready gate takes the first stage of the core reset
synchronizer, which must feed only the second stage (runs/top_route_2.rst). That crossings report is the reason for
the next RTL change, which needs a new top netlist. Any other RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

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
- Top, done: placement with logic kept out of the channels, clock tree, detailed route, extraction and GDS
  (runs/top_route_2.rst), a sign-off run of every group on that database, the scan shift through the top's eight
  chains of its final netlist, and flat timing across the hierarchy (it fails only on the same top input paths and
  two top hold endpoints below 0.1 ps).
- Open, top: the ECO round for the report and AXI input paths (setup, slew), the three pins beside M6 straps and the
  two hold endpoints, then a whole sign-off run; the reset-synchronizer fault in the RTL (crossings); the 30 ps clock
  balance (66.5 ps on the extracted top) and `axi_clk` against `clk` (39.7 ps); static IR (2.48% against 2.0%,
  with each bank's current on one node); the register matching of the top against its RTL (rtl); the 32 bank scan
  inputs that the chain stitch rewires (equiv).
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

Each was seen to fail on a bad input (`scan-shift-broken`, `xcheck-broken`, and the inputs named in the scripts).

## Test command

    bash .ci/run

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on the top and on the bank, the
bank flow through placement with its constraint gate, `signoff run --early` on both levels, and the floorplan check
of the bank.

## Build

    make signoff        # every level from the sources to GDS, sign-off of both levels and the own checks
    make bank-views     # bank: synthesis to routing, ECO round, GDS and the views for the top
    make top-eco        # top: synthesis to routing, final report, the ECO round and GDS on the bank views
    make top-picture    # top: layout picture of the final database
    make top-ir         # top: static IR on the placed top from the bump sources
    make model          # Murphi models (outside CI)

The bank runs at 8 threads and the top at 7 (`NUM_CORES`), and each stage is redone only when the content of its
inputs changes. `build/` holds every result and is never committed.
