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
- ``capture_flops.tcl`` of the 900 MHz rounds (in ``flow/ptr_bank_900`` at fb08829, in ``flow/common`` since) at
  SS and FF on the same database found 170 capture flops short of a 10 ps margin and kept 148 for SLVT with at least
  10 ps of hold at FF.

Changes to the ECO round
------------------------

From these readings the bank's ECO round (``make bank-eco``) changed in its last steps, after the reroute:

- the threshold swap pass leaves out pin swaps, cloning and buffering, reads the extraction again after each pass,
  and runs again, up to four passes, while it finds a miss and still swaps (FLW-0948);
- the LVT driver of each pin over the slew limit at either corner, registers aside, goes to its SLVT twin (FLW-0949);
- capture flops still short of the 10 ps swap margin go to SLVT where their hold at FF keeps 10 ps, chosen by
  ``capture_flops.tcl`` at SS and FF in sessions of their own and applied by ``flow/ptr_bank/eco_capture_apply.tcl``.

ECO round of fb08829
--------------------

``make bank-eco`` at 8 threads, started with the flow of fb08829 (the stage's key matched those files at its end).
The round's first part repeated "Layout repairs 4": 58 slew buffers on 39 nets, setup +3.83 ps on its estimate with
342 resized cells, 499 cells changed, all 42,966 signal nets rerouted. The detailed route converged in one session of
12 iterations (15,638, 3,390, 2,728, 309, 112, 40, 32, 20, 3, 3, 3 and 0 violations) in 56 minutes, and its
extraction read -21.36 ps of setup and +4.98 ps of hold.

The threshold swap pass, reading the extraction again after each pass::

    [INFO FLW-0948] Threshold swap pass 1: 120 cells swapped, worst setup slack -7.94 ps on the extraction.
    [INFO FLW-0948] Threshold swap pass 2: 170 cells swapped, worst setup slack -7.94 ps on the extraction.
    [INFO FLW-0948] Threshold swap pass 3: 220 cells swapped, worst setup slack -8.12 ps on the extraction.
    [INFO FLW-0948] Threshold swap pass 4: 237 cells swapped, worst setup slack -7.65 ps on the extraction.
    [INFO FLW-0949] Swapped 1 drivers of pins over the slew limit to SLVT.
    [INFO FLW-0950] 0 pins over the slew limit at the slow corner.
    [INFO FLW-0950] 10 pins over the slew limit at the fast corner.
    [INFO FLW-0942] Chose 238 threshold swaps.

The passes after the first gained little, and the third lost 0.18 ps, so four passes are more than this bank needs.
The one driver swap (the BUFx24 of the net below) left the 10 pins at FF over the limit. ``capture_flops.tcl`` then
found 6 capture flops short of the 10 ps margin, all ``u_maint.read_rest`` bits, and kept all 6 for SLVT with at least
10 ps of hold at FF. The final report on extraction gave a setup WNS and TNS of -0.36 ps at the slow corner, on
``u_maint.read_rest[29]``, and 869.75 MHz (an estimate, the SRAM views being typical only).

The 10 pins over the slew limit at FF are all loads of one net (``net8376``, 54 loads, 60 to 68 fF) driven by the
BUFx24 ``place8381``, SLVT after the round. The driver's own output slew is 12 to 20 ps, and the wire takes 145 ps
to ``_63372_/B``: the slew comes from the wire, so only splitting the net would help, which needs the round's route.

Bank sign-off
-------------

``make signoff-bank`` (views, then ``signoff run signoff/ptr_bank.toml -j 8``) at fb08829, with the pending rows of
that commit: SIGNOFF OPEN, 26 groups passed (DRC, LVS, equivalence, bench, coverage, mutants, gate simulation, power
and IR drop among them) and four open, each on rows of ``signoff/pending``::

    fail setup/func/SS: -0.000357 ns (at least 0), g_sub_bank[1].u_sub_bank.u_positions.g_pair[0].g_half[0].u_macro/rdata_out[7] to u_maint.read_rest[29]$_DFFE_PP_/D; 1 of 9910 endpoints miss, by 0.000357 ns in all
    fail slew/func/FF: 10 pins over; worst _63372_/B 0.3247 ns (at most 0.32), _63366_/B 0.3245 ns (at most 0.32)
    fail slew/shift/FF: 10 pins over; worst _63372_/B 0.3247 ns (at most 0.32), _63366_/B 0.3245 ns (at most 0.32)
    fail cell_area_um2: 5483.4, recorded as 5344.2 (within 107)
    fail wire_length_um: 3.5544e+05, recorded as 3.4065e+05 (within 6.81e+03)
    SIGNOFF OPEN ptr_bank (not signed off): 26 passed; open: slack, electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

The release check (rebuilt) failed on all four views, which are the earlier bank's. Hold was +4.98 ps at FF in both
modes, shift-mode setup +3.37 ns at SS, static IR 0.26%, power 69.26 mW, utilization 54.6%. Mutants, with the
bench of 8bb62df: 28 of 30, and 19 of 20 in control.

The routed bank after this round, drawn by ``make bank-picture``: north up, fill, decaps and taps left out.

.. image:: ptr_bank_repairs_5.png

Test command
------------

``bash .ci/run`` on a clean clone of e6ba553 with an empty HOME passed all 12 steps in 1,582 s, still over the 20
minutes aimed at. Its top sign-off groups caught 27 of 30 mutants and 19 of 20 in control on the new bench. On a
clean clone of 340c546 (the capture-flop macro and eco_changes of dab6f3e and 4abbae2) it passed all 12 steps in
1,606 s.

Not run
-------

The bank's release (it is not signed off), the top on new views and its touch-up and sign-off, the 900 MHz rounds of
both levels, and every check after them.
