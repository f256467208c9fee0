# santolina-ptr

santolina-ptr is the pre-trade position-limit engine of a clearing-broker risk gateway ASIC, in ASAP7. Two order
lanes deliver one 128-bit descriptor a cycle each. Every order leg is checked against the positions and limits of one
trader-contract slot in one of eight hardened bank partitions (`ptr_bank`, 512 slots and ten SRAM macros each), a
passing leg reserves its working quantity, calendar spreads are joined so that both legs commit or the passed one is
released, and a 32-bit decision returns in order per lane. Execution reports move quantity from working to filled, and
an AXI4-Lite slave loads limits, reads slots, holds the kill switch and reads the counters. The 870 MHz revision is
signed off first, and the 900 MHz revision is to be reached by timing ECO rounds on the routed databases.

![Placed bank partition](runs/ptr_bank_place.png)

The specification is in `doc/` (plan, interface, integration notes, design review, models). Runs and their records
are in `runs/`.

## Targets and measured results

The design is **not signed off**. The figures below come from the runs named, at the commits named. Figures that rest
on the SRAM macros' typical-only views, or on parasitics estimated from placement, are estimates.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Orders per cycle, legs in different sub-banks | 2.0 | 2.000 | bench run workload, 8bd3301 | met in RTL simulation |
| Same-slot legs per cycle | 1.0 | 1.000 | bench run same_slot, 8bd3301 | met in RTL simulation |
| Latency, order in to decision out, uncontended | at most 13 cycles | 10 | bench run latency, 8bd3301 | met in RTL simulation |
| Core clock | 870 MHz (1.1494 ns) | bank placed WNS -33.5 ps, +0.2 ps after tree and repair (estimate) | runs/bank_place_1.rst, 71b8c27 | open: not routed |
| Core clock, top | 870 MHz | placed functional WNS -19.8 ps, one endpoint (estimate) | runs/top_place_2.rst, 8bd3301 | open: not routed |
| Cells per partition | 26,000 planned | 36,198 synthesized | runs/bank_place_1.rst, 71b8c27 | corrected plan: about 36,000 |
| Cells at the top | 18,000 planned | 36,000 placed, own logic | runs/top_place_1.rst, 121f009 | corrected plan: about 36,000 |
| Partition utilization | 52% | 51.3% | runs/bank_place_1.rst | met at placement |
| SLVT share per level | at most 28% | bank 7.6%, top 6.2% | runs/bank_place_1.rst, runs/top_place_1.rst | met at placement |
| Channels between partitions | at most 12 um | 9.984 um | runs/top_place_1.rst | met |
| Static IR drop | 2.5% per rail | not run | | open |
| 900 MHz by ECO | 3% of instances per round | not started | | open |

`PENDING_SPREADS` is 12 (runs/bank_synthesis_sizing.rst).

## Closed and open

- Closed: specification, review table, reference model and Murphi models (`make model`), RTL at full size, the
  self-checking testbench with all twelve runs passing, constraints of both levels and modes, the bank flow through
  the clock tree, the top flow through placement, early sign-off runs on both levels. The bank has been
  routed globally without overflow in a trial (runs/bank_route_trial_1.rst).
- Open: routing, GDS and every layout and timing check of sign-off at both levels, the top clock tree, static IR,
  scan shift simulation, the four-state reset simulation, flat timing, `make signoff`, coverage and the ECO rounds.
  Mutants: 27 of 30 caught in the bank (passed) and 25 of 30 at the top, against 26 needed; the top's survivors need
  sharper bench runs. Items that sign-off judges and that fail stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA and KLayout. `make model` needs
the Debian package `rumur`.

## Test command

    bash .ci/run

It runs the model's self-test, `signoff run --only lock,design,bench,mutants` on the top and on the bank, the bank flow through placement with its constraint gate, `signoff run --early` on both levels, and the
floorplan checks of both levels.

## Build

    make bank-place     # bank: synthesis, floorplan, placement and constraint gate
    make bank-cts       # bank: clock tree and post-tree repair
    make bank-views     # bank: LEF and Liberty at slow, fast and typical
    make top-place      # top: synthesis, floorplan, placement on the bank views
    make model          # Murphi models (outside CI)

`build/` holds every result and is never committed.
