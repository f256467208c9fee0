# santolina-ptr

santolina-ptr is the pre-trade position-limit engine of a clearing-broker risk gateway ASIC, in ASAP7. Two order
lanes deliver one 128-bit descriptor a cycle each. Every order leg is checked against the positions and limits of one
trader-contract slot in one of eight hardened bank partitions (`ptr_bank`, 512 slots and ten SRAM macros each), a
passing leg reserves its working quantity, calendar spreads are joined so that both legs commit or the passed one is
released, and a 32-bit decision returns in order per lane. Execution reports move quantity from working to filled, and
an AXI4-Lite slave loads limits, reads slots, holds the kill switch and reads the counters. The 870 MHz revision is
signed off first, and the 900 MHz revision is to be reached by timing ECO rounds on the routed databases.

![Top after its ECO round and touch-up (runs/signoff_run_2.rst): eight banks around the spine, the spine's cells and pins, fill, decaps and taps left out](runs/ptr_top_signoff_2.png)

The specification is in `doc/` (plan, interface, integration notes, design review, models). Runs and their records
are in `runs/`.

## Targets and measured results

The RTL changed twice after the layouts below (`509b848`, a waiting spread leg eligible in the cycle of its
pending-entry grant, and `75d4f26`, the AXI valids low during an AXI reset), and so did the top's constraints
(`096481c` and the shift mode after it, 20 ps of skew between the clock pins), the bank's placement (`dc74d4c`, output
buffers at their pins, T27), the top's global route (`095bd4f`, the taps aligned on a global route, T26) and the
views writer (`70edf26`). Of the current RTL and constraints only the bank has been laid out and signed off, so
neither revision is signed off at the current commit. The bank rows for core clock, hold and slew give that bank
beside the earlier one; every other layout figure in the table below belongs to the earlier RTL, at the commit it
names, and says what those builds gave. On the current RTL the top's bench (16 items), coverage and mutants (27 of
30, 19 of 20 in control) pass, and so do the bank's, in `.ci/run`'s steps on a clean clone of `75d4f26` (run record
"Layout repairs 1"). The bank of the current RTL routes with two free sites beside its cells of six inputs or more and
without the tree's double-spacing rule behind the clock gates (design review T28). Its ECO round feeds the SRAM clock
buffers a level higher on the tree, splits nets near the slew limit, repairs setup to 30 ps and routes the whole bank
again, and a hold touch-up on its extraction then puts delay buffers ahead of the shift inputs short of hold (design
review T31). So built, `make signoff-bank SIGNOFF_ARGS=--record` at `d800916` gives SIGNOFF PASS (run record
"Layout repairs 6"), and its views are released in `views/ptr_bank`. The top's detailed route, with the same padding
at five inputs and the rule off its gated trees, converged in 14 iterations on the earlier bank's views (design
review T29); the top has not been built on the new bank's views.

On the earlier RTL, both levels of the 870 MHz revision gave SIGNOFF PASS (runs/signoff_run_2.rst) and the bank also
at 900 MHz, while the project's own check-targets (49.5 ps of skew to the bank port registers, T26) and flat timing
(slew on the banks' maintenance response outputs, T27) failed, and the 900 MHz top had not been rebuilt.

Figures that rest on the SRAM macros' typical-only views, or on parasitics estimated before extraction, are
estimates. Open items stand in `signoff/pending`.

| Item | Target | Measured | Run, commit | State |
|---|---|---|---|---|
| Orders per cycle, legs in different sub-banks | 2.0 | 2.000 | top testbench in the bank's sign-off, runs/bank_rebuild_3.rst, 09c92ae | met in RTL simulation |
| Same-slot legs per cycle | 1.0 | 1.000 | top testbench in the bank's sign-off, runs/bank_rebuild_3.rst, 09c92ae | met in RTL simulation |
| Latency, order in to decision out, uncontended | at most 13 cycles | 10 | top testbench in the bank's sign-off, runs/bank_rebuild_3.rst, 09c92ae | met in RTL simulation |
| Core clock, bank, 870 MHz | 1.1494 ns | current RTL: setup +9.2 ps in sign-off (SS, functional mode), +3.35 ns in shift mode, SIGNOFF PASS with `--record`. Earlier RTL: +10.1 ps (runs/bank_rebuild_3.rst, 09c92ae) | make signoff-bank in runs/layout_repairs_6.rst, d800916 | met (estimate: SRAM views are typical only) |
| Hold, bank | 0 ps | current RTL: +4.5 ps in sign-off (FF, both modes), after the hold touch-up. Earlier RTL: +9.6 ps (runs/bank_rebuild_3.rst, 09c92ae) | make signoff-bank in runs/layout_repairs_6.rst, d800916 | met (estimate: SRAM views are typical only) |
| Slew, bank | 0.32 ns (library) | current RTL: 0 pins over in sign-off, after four nets near the limit were split in the ECO round | make signoff-bank in runs/layout_repairs_6.rst, d800916 | met |
| Core clock, top, 870 MHz | 1.1494 ns | setup +13.5 ps in sign-off (SS), SIGNOFF PASS with `--record` | runs/signoff_run_2.rst, 1399bb8 | met (estimate: SRAM views are typical only) |
| Hold, top | 0 ps | +5.2 ps in sign-off. Flat timing +6.2 ps at FF, +28.0 ps at SS | runs/signoff_run_2.rst, 1399bb8 | met |
| Slew, top | 0.32 ns (library) | 0 misses in sign-off. Flat timing 24 pins at SS, up to 393.5 ps, and 8 at FF, on the banks' maintenance response outputs | runs/signoff_run_2.rst, 1399bb8 | open in flat timing |
| Core clock, bank, 900 MHz | 1.1111 ns | setup +0.5 ps, hold +9.6 ps in sign-off after round 4 (SIGNOFF PASS) | make signoff-bank-900 in runs/signoff_run_2.rst, 0584512 | met on the rebuilt bank (estimate: SRAM views are typical only) |
| 900 MHz ECO rounds, bank | at most 3% of instances a round, SLVT at most 28% | round 1 2.72%, round 2 0.48%, round 4 0.01%; SLVT 12.21% after round 4 | round checks in runs/signoff_run_2.rst, 0584512 | met |
| Core clock, top, 900 MHz | 1.1111 ns | setup +13.4 ps, hold +0.33 ps in sign-off after round 1 (SIGNOFF PASS) | runs/top_900_round_1.rst, 91da29e | met in sign-off on the earlier top. Flat timing, check-targets and scan shift not run |
| 900 MHz ECO rounds, top | at most 3% of instances a round, SLVT at most 28% | round 1 0.17% of 35,860 synthesized cells, SLVT 5.32% | runs/top_900_round_1.rst, 91da29e | met |
| Cells per partition | 26,000 planned | current RTL: 36,465 synthesized, 42,712 placed in sign-off. Earlier RTL: 36,198 and 41,103 | make signoff-bank in runs/layout_repairs_6.rst, d800916 | corrected plan: about 36,000 |
| Cells at the top | 18,000 planned | 35,860 synthesized, 43,067 after the touch-up | sign-off and check-targets in runs/signoff_run_2.rst, 1399bb8 | corrected plan: about 36,000 |
| Partition utilization | 52% | 53.5% (cells and macros in the core, without taps and fill) | check-targets in runs/bank_rebuild_3.rst, 09c92ae | met (52% +/- 3 points) |
| Spine utilization at the top | no target | 25.1% (cells over the spine's rows, without taps and fill) | check-targets in runs/signoff_run_2.rst, 1399bb8 | room for the 900 MHz ECO |
| SLVT share per level | at most 28% | bank 9.7% of cells, top 5.3% | check-targets in runs/bank_rebuild_3.rst, 09c92ae, and runs/signoff_run_2.rst, 1399bb8 | met |
| Channels between partitions | at most 12 um | 9.984 um | check-targets in runs/top_route_2.rst, 2b53037 | met |
| Bank insertion at port registers | about 200 ps, slow | current RTL: 209.0 to 226.1 ps, mean 217.9 ps (make top-bank-insertion). Earlier RTL: 174.1 to 189.7 ps (check-targets, runs/bank_rebuild_3.rst, 09c92ae) | runs/layout_repairs_6.rst, d800916 | met; check-targets not run on the current bank |
| Top registers against bank port registers | within 30 ps | 49.5 ps on the extracted top | check-targets in runs/signoff_run_2.rst, 1399bb8 | open |
| `axi_clk` against `clk` at the crossing registers | balanced (30 ps) | 23.0 ps on the extracted top | check-targets in runs/signoff_run_2.rst, 1399bb8 | met |
| Static IR drop | 2.2% top, 0.3% bank (2.5% per rail, at SS, 0.63 V) | current bank 0.26% at SS in sign-off (runs/layout_repairs_6.rst, d800916). Earlier RTL: bank 0.24% (VDD) and 0.26% (VSS), top 2.09% (VDD) and 1.80% (VSS) at SS in sign-off on the final top (runs/signoff_run_2.rst, 1399bb8) | make signoff-bank in runs/layout_repairs_6.rst, d800916 | met at SS on the current bank; the top not run on the current RTL |
| Flat timing across the hierarchy | no miss | setup +10.1 ps (SS), hold +6.2 ps (FF), both modes. 24 slew misses at SS, 8 at FF | flat-timing in runs/signoff_run_2.rst, 1399bb8 | open (estimate: SRAM views are typical only) |
| Coverage | 90% lines and branches (sign-off) | passes in sign-off | sign-off coverage in runs/bank_rebuild_3.rst, 09c92ae, and runs/top_eco_2.rst, 119bcbc | met |
| Mutants | 26 of 30, 14 of 20 in control (sign-off) | top 27 of 30 and 19 of 20 in control on the current RTL (default draw, runs/layout_repairs_1.rst, 75d4f26). Bank 28 of 30 and 19 of 20 in control on the current RTL with the bench of 8bb62df (default draw, make signoff-bank in runs/layout_repairs_6.rst, d800916). Earlier: bank 29, 30 and 28 of 30, top 28, 30 and 29 of 30, control 18 to 20 of 20 (three draws, bench of 7177a7f) | design review T18. Default draw in sign-off in runs/bank_rebuild_3.rst, 09c92ae, and runs/top_eco_2.rst, 119bcbc | met |

The three testbench figures come from the top's testbench (`ptr_tb`), which the bank's sign-off runs with `u_bank0` as
the bank under test. `PENDING_SPREADS` is 12 (runs/bank_synthesis_sizing.rst).

## RTL freeze

The RTL was frozen at commit `8bd3301`. The bank's timing misses were closed in the flow (SRAM clock attachment,
resistance-aware layer assignment, ECO rounds). Each RTL change since has its reason named in its commit:

| Commit | Change | Reason |
|---|---|---|
| `66e6b35` | core reset synchronizer of four stages, the AXI ready gate on stage 2. Core reset minimum 9 cycles | crossings report of top_route_2 |
| `fc3d695` | `scan_in[k]` joined through the four chains of `u_bank{k}` in the top RTL | equivalence report of top_route_2 |
| `509b848` | a waiting spread leg is eligible in the cycle of its pending-entry grant | directed test `spread_disturbance` in `test=spreads`: after one disturbing request the lane stayed at 0.856 spreads a cycle |
| `75d4f26` | `s_axi_bvalid` and `s_axi_rvalid` low from the first `axi_clk` edge that samples `axi_rst_n` low | directed test `responses_in_axi_reset` in `test=axi`: both valids stayed high after E, E+1 and E+2 |

Any other RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Outline at the freeze:

| Level | Size | Notes |
|---|---|---|
| Bank partition `ptr_bank` | 93.312 x 181.44 um | core 93.312 x 180.36 um, ten SRAMs in two columns, pins on the south edge |
| Die `ptr_top` | 413.248 x 430.880 um | two rows of four banks, 10 um channels, 60 um spine |

## Closed and open

- Closed: specification, review table, reference and Murphi models (`make model`), RTL at full size with the two
  repairs above and their directed tests, and the constraints of both levels and modes.
- Closed on the current RTL and constraints: the 870 MHz bank, SIGNOFF PASS with `--record` at `d800916` (setup
  +9.2 ps at SS, hold +4.5 ps at FF, estimates since the SRAM views are typical only), its views released in
  `views/ptr_bank` (run record "Layout repairs 6", design review T31).
- Open: the top built on those views through its touch-up (its route on the earlier views converged, T29), its
  sign-off, check-targets, flat timing and scan shift, then the 900 MHz rounds of both levels, their sign-offs and
  checks, and `make handoff`. The fixes of T26 and T27 are confirmed only by check-targets and flat timing on that
  top. The integration notes give no top insertion figures until the hand-off run writes them. The bank's hold is
  closed by a touch-up after the ECO round, since the round's own hold repair, on estimates, left 12 to 13 shift
  paths at -5.0 to -5.5 ps after its reroute of the whole bank, twice. On this machine the bank's ECO round took about
  90 minutes (its route of the whole bank about an hour), the hold touch-up about 35 and the sign-off about 30.
- Earlier layouts: the 870 MHz bank and top of `1399bb8` gave SIGNOFF PASS with DRC and LVS, scan shift passed, and
  the 900 MHz bank rounds passed on that bank (runs/signoff_run_2.rst). The ECO round's clock trim on the extraction
  kept 320 markers on that top, so it stays off.
- Testbench: the mutants check with another draw (`--seed 2`) had caught 24 of 30 on each level (design review T18),
  and the bench was extended. The default draw on the current RTL catches 27 of 30 at the top, with 19 of 20 in
  control. The specification leaves free the order of a report and an order on one slot taken within a few cycles of
  each other, but the bench's model applies them in acceptance order with the report first at a shared edge, as the
  design does, so a design that chose the other order would fail the bench.
- Core reset with legs waiting: `test=resets_traffic` ends with three core resets while legs wait in one
  sub-bank's lane queues, after which the lanes send into that sub-bank again and every decision and the slots'
  read-back are checked against the model. On a copy of the project whose lane queue keeps its occupancy across the
  reset (the reset of `occupied` removed from `ptr_bank_lane_queue`), sign-off's bench fails in that run (traffic did
  not drain, 17 and 24 decisions outstanding), where the bench without this phase passed every run; the unchanged
  RTL passes all 16 items (run record "Layout repairs 5").
- Shift-mode constraints: the 20 ps of pin skew is added to every path of `scan_clk`, not only to those between the
  two trees, because sign-off refuses a source latency on a port. This is stricter than needed and may add hold
  buffers on the scan paths of the next layout.
- Static IR: the sign-off configurations judge power and drop at SS, 0.63 V, where the requirements give the limit.
  On the earlier layouts the bank read 0.24% (VDD) and 0.26% (VSS) against 0.3%, and the routed top before its ECO
  round 2.09% and 1.80% against 2.2% (runs/signoff_run_2.rst).
- Every item that sign-off judges and that fails stands in `signoff/pending` with its figure.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenSTA and KLayout. `make model` needs the Debian package `rumur`.

The project's own checks stand beside sign-off and measure only what sign-off does not:

| Check | Make target | What it does |
|---|---|---|
| Targets | `check-targets`, `check-targets-900` | partition utilization, channel widths, SLVT share, insertion and skew at port registers, clock-path slew where an SDC limits it |
| Flat timing | `flat-timing`, `flat-timing-900` | both final netlists linked, the two extractions joined into one SPEF at the bank pins, the top's constraints as its hand-off writes them, slow and fast corners, both modes, and the worst slack at each bank port |
| Scan shift | `scan-shift`, `scan-shift-900` | a pattern shifted through every chain of the final netlists of both levels |
| Four-state reset run | `xcheck` | no control output of the top is unknown after reset, in Icarus with a little traffic, on the RTL that both revisions share |
| Bank current in the top's IR | `top-ir-banks` | the top's static IR with each bank's current spread over its M5 pins and 2 mW for each SRAM, beside sign-off's, which puts a bank's whole current on one node |

Each was seen to fail on a bad input. `make scan-shift-broken` and `make xcheck-broken` pass when their check fails on
a broken copy, and the other scripts name the inputs they were seen to fail on.
A check has one recipe for both revisions. The target without a number reads the 870 MHz final databases,
extractions and netlists, and the one ending in `-900` reads those of `build/ptr_bank_900` and `build/ptr_top_900`,
the bank's 900 MHz views, the modes and SDC files of the 900 MHz sign-off configurations, and for flat timing the
900 MHz top's hand-off SDC. The 900 MHz reports go to `build/checks/900` and `build/sims/900`, so that they never
replace the 870 MHz ones in `build/checks` and `build/sims`. A missing input fails the check.

## Test command

    bash .ci/run

It runs the model's self-test, the flat SPEF stitch and the views' port limits on their test cases, then two lanes
side by side. The flow lane runs the bank's flow through placement with its constraint gate, `signoff run --early` on
its placement, the floorplan check and `lock,design` of the 900 MHz bank configuration. The other lane runs, on the
top, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, `signoff run --early` and `lock,design` of
the 900 MHz top configuration, and then the same sign-off groups on the bank. It exits 0 only when every step it
calls passes. On a clean clone of 57a692b with an empty HOME, on the machine's 15 cores, the earlier order of the
steps (the bank's sign-off groups after its flow) passed all 12 steps in 1,903 s, over the 20 minutes aimed at (run
record "Layout repairs 1"); the bank's flow lane then took 1,893 s and the top's lane 1,196 s. In the present order, on a clean
clone of d1f8c41 with an empty HOME, it passed all 12 steps in 1,807 s, still over the 20 minutes: the flow lane took
1,340 s and the other lane 1,801 s, of which the bank's sign-off groups took 599 s (run record "Layout repairs 3").
On a clean clone of c94a5e6 with an empty HOME, on the faster machine of run record "Layout repairs 4", it passed all
12 steps in 1,512 s, still over the 20 minutes. On a clean clone of e6ba553 with an empty HOME, with the bench's new
reset phase, it passed all 12 steps in 1,582 s, and on a clean clone of 340c546 in 1,606 s, still over the 20
minutes (run record "Layout repairs 5"). On a clean clone of d8026ea with an empty HOME it passed all 12 steps in
1,895 s, run at nice 5 beside the top's flow at 7 threads, so that figure does not stand for CI's own time.

## Build

    make signoff        # both revisions from the sources to GDS, their sign-off, own checks and hand-off views
    make bank-views     # bank: synthesis to routing, ECO round, GDS and the views for the top
    make bank-release   # bank: its views copied into views/ptr_bank, the release that the top is built on
    make top-eco        # top: synthesis to routing, final report and the ECO round on the released bank views
    make top-touchup    # top: slew and hold repair on the ECO round's extraction, the final database and GDS
    make bank900-views  # bank, 900 MHz: ECO rounds on the routed 870 MHz bank, then its views for the top
    make top900         # top, 900 MHz: ECO round on the routed 870 MHz top, against the bank's 900 MHz views
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC of each level and revision
    make top-picture    # top: layout picture of the final database
    make top-ir         # top: static IR on the placed top from the bump sources
    make top-ir-banks   # top: the same with each bank's current spread over its supply pins
    make model          # Murphi models (outside CI)

`make signoff` builds both levels of both revisions to GDS, the 900 MHz ones by their ECO rounds, and runs
`signoff` on the four configurations (`ptr_bank`, `ptr_top`, `ptr_bank_eco` and `ptr_top_eco` in `signoff/`). It then
runs the own checks of each revision, `xcheck` once, and `make handoff`. The steps run two at a time, each once the
builds it reads are done, and a step whose prerequisite failed is skipped. The target fails at the end, naming the
steps that failed or were skipped. Note that `signoff` also exits 0 on SIGNOFF OPEN, so the verdict line of each run
is read as well.

The top is implemented on the bank's released views in `views/ptr_bank` (LEF and Liberty at the slow, typical and
fast corners), which `make bank-release` writes from the bank's build. The top's build therefore runs beside the
bank's, and only its touch-up, which writes the GDS with the bank's layout, waits for the bank. The Liberty views have
a first line that names their generator, and `views/README.md` names the generator of the LEF. Sign-off of the bank
holds the release to the views just built (`[[rebuilt]]` in `signoff/ptr_bank.toml`), and the touch-up runs that check
first, because sign-off times the top on the built views.
When the bank changes, `make bank-release` and a rebuild of the top from its floorplan follow.

The bank runs at 8 threads and the top at 7 (`NUM_CORES`). `make signoff` runs the two side by side, so it needs 15
cores and the memory of two detailed routes at once (the top's touch-up route peaked at 18.8 GB in runs/top_eco_2.rst,
and two bank routes beside the top's touch-up were killed for lack of memory in runs/bank_900_round_4.rst). Runs
repeat exactly only at these thread counts, which must therefore not be changed. Each stage is redone only when the
content of its inputs changes. `build/` holds every result and is never committed.
