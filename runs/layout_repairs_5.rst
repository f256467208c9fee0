Layout repairs 5
================

The bank's sign-off misses of run record "Layout repairs 4" (setup -7.93 ps on ``u_maint.read_rest[29]``, 10 pins
over the slew limit at FF) and a lane-queue fault that the bench did not catch, on a machine of 15 cores whose build
folder was empty at the start, so the bank was built again from synthesis.

Bench: core reset with legs waiting
-----------------------------------

A copy of the project whose lane queue keeps its occupancy across a core reset (in ``ptr_bank_lane_queue``, the line
``occupied <= '0;`` of the reset branch removed) had passed every run of the bench. ``test=resets_traffic`` now ends
with three core resets while both lanes send small legs into one sub-bank every cycle, at 3, 5 and 7 cycles into the
burst, after which the positions are loaded, kill is cleared, the lanes send into the same sub-bank again and every
decision and the slots' read-back are checked against the model.

``signoff run signoff/ptr_top.toml -j 3 --only bench`` on two copies of the tree at 8bb62df:

- unchanged RTL: PASS, 16 of 16 items; ``test=resets_traffic`` 2,829 decisions checked, 0 errors, 0.7 s;
- the copy without that reset: FAIL in ``test=resets_traffic`` only: "traffic did not drain: 0 and 0 orders, 0
  reports, 17 and 24 decisions outstanding", then slots reading reservations of legs lost in the reset (slot 800
  field 3 reads 00000007, expected 0000000b, among 10 errors).

The mutants check was not run again on this bench.

Bank from synthesis (ad44069 flow)
----------------------------------

``make bank-final`` at 8 threads repeated "Layout repairs 4" exactly: global route -3.24 ps on its estimate, detailed
route 15,894, 3,628, 2,871, 333, 184 violations after iterations 0 to 4 and 0 at the end, and a final report on
extraction of -44.20 ps WNS and -2,320.11 ps TNS at the slow corner. The detailed route took about 80 minutes on this
machine, where it took 36 on the machine of "Layout repairs 4".

Read on that database
---------------------

Sessions of their own, outside the flow, on copies of the final database:

- The worst path runs from ``rdata_out[11]`` of sub-bank 1's position RAM through 25 cells to ``u_maint.read_rest[29]``.
  The RAM's output net alone takes 80 ps of wire delay to its first gate, and the capture flop is an LVT SDFHx1 with a
  setup time of 36.6 ps on a D slew of 89 ps.
- No pin is over the slew limit at FF before the ECO round; at SS, pins up to 376 ps are, which the round's slew
  repair buffers. The two FF pins that "Layout repairs 4" names (``_63372_/B``, ``_63366_/B``) are loads of one net of
  56 loads driven by a BUFx24 (LVT).
- The round's repair with buffering allowed (``vt_swap,sizeup,buffer``) inserted 39 buffers and read +5.39 ps on its
  estimate, where the round without buffering reads +3.83 ps: too little to cover the 25 ps that the reroute of the
  whole bank lost, so the round keeps sizing and threshold swaps only.
- The threshold swap pass (``vt_swap`` sequence of ``repair_timing``) also swapped pins, on 9 to 19 instances a pass,
  which its swap list, carrying masters only, never gave to the routed database, and it estimates the nets of each
  swapped cell from placement. Reading the extraction again after each pass gave -7.07 ps after the first pass
  where the repair's own figure was -0.42 ps.
- ``flow/ptr_bank_900/capture_flops.tcl`` at SS and FF on the same database found 170 capture flops short of a 10 ps
  margin and kept 148 for SLVT with at least 10 ps of hold at FF.

Changes to the ECO round
------------------------

From these readings the bank's ECO round (``make bank-eco``) changed in its last steps, after the reroute:

- the threshold swap pass leaves out pin swaps, cloning and buffering, reads the extraction again after each pass,
  and runs again, up to four passes, while it finds a miss and still swaps (FLW-0948);
- the LVT driver of each pin over the slew limit at either corner, registers aside, goes to its SLVT twin (FLW-0949);
- capture flops still short of the 10 ps swap margin go to SLVT where their hold at FF keeps 10 ps, chosen by
  ``capture_flops.tcl`` at SS and FF in sessions of their own and applied by ``flow/ptr_bank/eco_capture_apply.tcl``.
