# santolina-ptr

santolina-ptr is the pre-trade position-limit engine of a clearing-broker risk gateway ASIC, in ASAP7. Two order
lanes deliver one 128-bit descriptor a cycle each. Every order leg is checked against the positions and limits of one
trader-contract slot in one of eight hardened bank partitions (`ptr_bank`, 512 slots and ten SRAM macros each), a
passing leg reserves its working quantity, calendar spreads are joined so that both legs commit or the passed one is
released, and a 32-bit decision returns in order per lane. Execution reports move quantity from working to filled, and
an AXI4-Lite slave loads limits, reads slots, holds the kill switch and reads the counters. The 870 MHz revision is
signed off first, and the 900 MHz revision is to be reached by timing ECO rounds on the routed databases.

![Top after its ECO round and touch-up: eight banks around the spine, channel repeaters, fill left out](runs/ptr_top_eco_1.png)

The specification is in `doc/` (plan, interface, integration notes, design review, models). Runs and their records
are in `runs/`.

## Targets and measured results

The design is **not signed off**. The bank partition is signed off at 870 MHz: its whole sign-off run gives SIGNOFF
PASS after the third ECO round (runs/bank_eco_3.rst), and again on a rebuild by `make` from an empty build folder,
whose databases and views are byte-equal to the signed-off ones (runs/bank_rebuild_1.rst). The rebuilt top routed to
0 violations (runs/top_route_4.rst). After its ECO round and a touch-up stage on the round's extraction, a whole
sign-off run gives SIGNOFF OPEN with 28 groups passed and only electrical open: 13 slew misses, 11 of them on one net
(runs/top_eco_1.rst). The 900 MHz bank is signed off after its fourth ECO round: a whole sign-off run of its 900 MHz
configuration gives SIGNOFF PASS (runs/bank_900_round_4.rst). The 900 MHz top has its constraints and sign-off
configuration, and its rounds are not run yet. Open items stand in `signoff/pending`. The
figures below come from the runs named, at the commits named. Figures that rest on the SRAM macros' typical-only
views, or on parasitics estimated before extraction, are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Orders per cycle, legs in different sub-banks | 2.0 | 2.000 | sign-off bench on the top, top_eco_1, 1d5fab0 | met in RTL simulation |
| Same-slot legs per cycle | 1.0 | 1.000 | sign-off bench on the top, top_eco_1, 1d5fab0 | met in RTL simulation |
| Latency, order in to decision out, uncontended | at most 13 cycles | 10 | sign-off bench on the top, top_eco_1, 1d5fab0 | met in RTL simulation |
| Core clock, bank, 870 MHz | 1.1494 ns | setup +10.1 ps in sign-off (SS, both modes) | runs/bank_eco_3.rst, 24560b0; runs/bank_rebuild_1.rst, 7a853dc | met (estimate: SRAM views are typical only) |
| Hold, bank | 0 ps | +9.6 ps in sign-off (FF) | runs/bank_rebuild_1.rst, 7a853dc | met |
| Core clock, top, 870 MHz | 1.1494 ns | setup +5.4 ps in sign-off after the touch-up stage (+6.8 ps after the ECO round) | runs/top_eco_1.rst, 9a471af | met |
| Hold, top | 0 ps | +4.4 ps in sign-off after the touch-up stage (-0.84 ps at 3 endpoints after the ECO round) | runs/top_eco_1.rst, 9a471af | met |
| Slew, top | 0.32 ns | 13 pins up to 0.348 ns at SS after the touch-up stage, 11 of them on one net (16 after the ECO round, 38 before it); 1 pin at 0.3258 ns with the load splits of the committed touch-up (timing groups only) | runs/top_eco_1.rst, 9a471af and ffabb47 | open |
| Core clock, bank, 900 MHz | 1.1111 ns | setup +0.5 ps in sign-off after round 4 (-4.5 ps after round 2); hold +9.6 ps; SIGNOFF PASS | runs/bank_900_round_4.rst, 26a7c3a | met (estimate: SRAM views are typical only) |
| 900 MHz ECO rounds, bank | at most 3% of instances a round, SLVT at most 28% | round 1 2.72%, round 2 0.48%, round 4 0.01%; SLVT 12.21% | runs/bank_900_round_1.rst, runs/bank_900_round_2.rst, runs/bank_900_round_4.rst, 26a7c3a | met |
| Core clock, top, 900 MHz | 1.1111 ns | not started | | open |
| Cells per partition | 26,000 planned | 36,198 synthesized, 41,103 routed | runs/bank_eco_3.rst, 24560b0 | corrected plan: about 36,000 |
| Cells at the top | 18,000 planned | 35,860 own logic cells synthesized, 43,358 routed after the touch-up | check-targets on top_eco_1, 9a471af | corrected plan: about 36,000 |
| Partition utilization | 52% | 53.5% (cells and macros in the core, without taps and fill) | check-targets on bank_rebuild_1, 7a853dc | met (52% +/- 3 points) |
| Spine utilization at the top | no target | 24.2% (cells over the spine's rows, without taps and fill) | check-targets on top_eco_1, 9a471af | room for the 900 MHz ECO |
| SLVT share per level | at most 28% | bank 9.7% of cells, top 5.2% | check-targets on bank_rebuild_1, 7a853dc, and top_eco_1, 9a471af | met |
| Channels between partitions | at most 12 um | 9.984 um; the two center channels hold 267 and 277 repeaters and one other cell | check-targets on top_eco_1, 9a471af | met |
| Bank insertion at port registers | about 200 ps, slow | 174.1 to 189.7 ps, mean 182.3 ps | check-targets on bank_rebuild_1, 7a853dc | met |
| Top registers against bank port registers | within 30 ps | 47.8 ps on the extracted top after the touch-up (66.5 ps on top_route_2) | check-targets on top_eco_1, 9a471af | open: the trim on the extracted clock did not route (doc/design_review.rst, T10) |
| `axi_clk` against `clk` at the crossing registers | balanced (30 ps) | 35.1 ps on the extracted top after the touch-up (39.7 ps on top_route_2) | check-targets on top_eco_1, 9a471af | open |
| Static IR drop | 2.2% top, 0.3% bank (2.5% per rail) | bank 0.21%; top passes in sign-off after the touch-up (1.69% VDD and 1.46% VSS before the ECO round) | runs/bank_rebuild_1.rst, 7a853dc; runs/top_eco_1.rst, 9a471af | met at both levels |
| Flat timing across the hierarchy | no miss | after the touch-up: slow corner passes (setup +5.4 ps, hold +1.8 ps); fast hold -12.6 ps at 3 endpoints in each mode, all bank-boundary paths that the script reads without their wire | flat-timing (script of 176aad8) on the touch-up database of top_eco_1, 9a471af | open (doc/design_review.rst, T11 fixed, T12 open) |
| Coverage | 90% lines and branches | passes in sign-off on both levels | sign-off coverage on bank_rebuild_1, 7a853dc, and top_eco_1, 9a471af | met |
| Mutants | 26 of 30, 14 of 20 in control | pass in sign-off on both levels | sign-off mutants on bank_rebuild_1, 7a853dc, and top_eco_1, 9a471af | met |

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
  levels and modes, and the bank partition at 870 MHz: GDS, a whole sign-off run with SIGNOFF PASS in both modes at
  every corner, its own target checks, and a rebuild by `make` from an empty build folder that equals it
  (runs/bank_rebuild_1.rst).
- Top at 870 MHz, done: every fault of top_route_2 is fixed (doc/design_review.rst, T1 to T9), the rebuilt top
  routed to 0 violations (runs/top_route_4.rst), and after its ECO round and touch-up a whole sign-off run passes
  every group but electrical, slack, drc, lvs, equiv, rtl, crossings and levels among them (runs/top_eco_1.rst,
  recorded in runs/signoff.csv).
- Top at 870 MHz, open: slew at 13 pins (up to 0.348 ns against 0.32 ns) after the touch-up stage; the clock balance between the levels (47.8 ps and 35.8 ps against
  30 ps), since the trim on the extracted clock did not route (T10); flat timing, whose fast-corner hold misses come
  from two faults of the flat script (T11, fixed, and T12, open).
- 900 MHz: the bank's rounds 1, 2 and 4 took setup from -27.1 ps to +0.5 ps within the 3% limit, and its 900 MHz
  configuration gives SIGNOFF PASS (runs/bank_900_round_4.rst); its views are written for the top. The top's 900 MHz
  constraints and configuration are written (lock and design pass), and its rounds are not run.
- Hand-off: `make handoff` writes the views of both levels and revisions; the 900 MHz top's set cannot be built yet.
- Every item that sign-off judges and that fails stands in `signoff/pending` with its figure.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA and KLayout. `make model` needs the Debian package `rumur`.

The project's own checks stand beside sign-off and measure only what sign-off does not:

| Check | Make target | What it does |
|---|---|---|
| Targets | `check-targets` | partition utilization, channel widths, SLVT share, insertion and skew at port registers, clock-path slew where an SDC limits it |
| Flat timing | `flat-timing` | both final netlists linked, every level's SPEF read (the bank's once per instance), the top's constraints as written on its routed database, slow and fast corners, both modes, and the worst slack at each bank port; the two extractions are not joined at the bank pins, so boundary figures are not to be trusted (doc/design_review.rst, T12) |
| Scan shift | `scan-shift` | a pattern shifted through every chain of the final netlists of both levels |
| Four-state reset run | `xcheck` | no control output of the top is unknown after reset, in Icarus with a little traffic |
| Bank current in the top's IR | `top-ir-banks` | the top's static IR with each bank's current spread over its M5 pins and 2 mW for each SRAM, beside sign-off's, which puts a bank's whole current on one node |

Each was seen to fail on a bad input (`scan-shift-broken`, `xcheck-broken`, and the inputs named in the scripts).

## Test command

    bash .ci/run

It runs the model's self-test and the flat SPEF stitch on its test cases, then two lanes side by side: on the top, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis, `signoff run --early` and `lock,design` of the 900 MHz top
configuration; on the bank, the flow through placement with its constraint gate, `signoff run --early`, the floorplan
check and the same sign-off groups, and `lock,design` of the 900 MHz bank configuration. It exits 0 only when every
step it calls passes.

## Build

    make signoff        # every level from the sources to GDS, sign-off of both levels and the own checks
    make bank-views     # bank: synthesis to routing, ECO round, GDS and the views for the top
    make top-eco        # top: synthesis to routing, final report, the ECO round and GDS on the bank views
    make top-touchup    # top: slew and hold repair on the ECO round's extraction, the final database
    make bank900        # bank, 900 MHz: ECO rounds on the routed 870 MHz bank, and bank900-views for the top
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC of each level and revision
    make top-picture    # top: layout picture of the final database
    make top-ir         # top: static IR on the placed top from the bump sources
    make top-ir-banks   # top: the same with each bank's current spread over its supply pins
    make model          # Murphi models (outside CI)

The bank runs at 8 threads and the top at 7 (`NUM_CORES`), and each stage is redone only when the content of its
inputs changes. `build/` holds every result and is never committed.
