Layout repairs 1
================

Two RTL faults, the skew between the clock pins, the top's view and two layout misses were repaired before the next
layout of both revisions. This record gives what was run on the repairs. No layout of the repaired RTL finished: a
bank build (``make bank-views`` at 8 threads) reached the 11th iteration of its detailed route with 227 violations
left, after a global route with no overflow and -1.17 ps of setup on its estimate, and was stopped there to free the
cores for ``.ci/run``.

Testbench
---------

Each RTL repair came with a directed test, run on the RTL before and after it (``signoff run signoff/ptr_top.toml
--only bench``). The RTL before each repair was a copy of the tree at the last commit with the new testbench.

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``spread_disturbance`` (``test=spreads``), bank 0 with a report, bank 5 with a lane 1 order
     - 0.856 spreads a cycle after the disturbance, 308 and 309 spreads decided later than 13 cycles
     - 1.000 spreads a cycle, none later than 13 cycles (509b848)
   * - ``responses_in_axi_reset`` (``test=axi``) and the reset monitor
     - ``BVALID 1 and RVALID 1 in the cycle after axi_clk edge E+0 of an AXI reset``, and the monitor fails
       ``resets_command`` (E+3) and ``resets_counter`` (E+2)
     - 16 of 16 bench items pass (75d4f26)

On 75d4f26 the top's lock, design, bench (16 of 16), coverage (3 of 3) and mutants pass, with 27 of 30 mutants and
19 of 20 in control caught by the default draw. The survivors are a release stamp bit, a bank's ``now`` reset value
bit, one ``arrive_granted`` bit of bank 7, and a result store port select stuck at 1.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 75d4f26 with an empty HOME passed 11 of its 12 steps. The bank's lock, design, bench,
coverage and mutants passed (28 of 30 and 19 of 20 in control), as did its placement, early run and floorplan
checks. The top's early run failed its sdc check on the shift constraints::

   fail read/shift: axi_clk: set a source latency on the clock, not on a pin or port

The shift mode now adds the 20 ps of pin skew to the uncertainty of ``scan_clk`` (481aebd), and the early run on the
synthesized top passes (sdc 23 of 23). ``.ci/run`` on a clean clone of 57a692b with an empty HOME, on this machine with nothing else running, then passed
12 of 12 steps in 1,903 s, longer than the 20 minutes aimed at; the mutants steps of the two levels take most of it.

Pin skew
--------

The functional constraints add 20 ps to the inter-clock uncertainty of every ``clk``/``axi_clk`` crossing. On a
two-clock test netlist in OpenSTA, a hold path from ``axi_clk`` to ``clk`` read 28 ps of inter-clock uncertainty
(-0.40 ps of slack on that small netlist), and a path behind one pin kept its 8 ps (+18.5 ps). The top has not been
timed against the new constraints.

Views
-----

The views writer was tried on copies of the released bank view alone, outside OpenROAD. The bank's figures were read
and the file left unchanged, a min raised above its max and a table in place of a scalar both stopped the script
(FLW 925), and the same file treated as a top view lost its two clock tree path groups. Its insertion report for the
top has not run on a top database.

Clock balance on a global route
-------------------------------

A top built on the released bank views, with the RTL of ef48cad and the global route hook, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top registers after the mean bank clock pin
     - Crossing skew
   * - tree stage, before alignment (placement estimate)
     - 135.0 to 199.2 ps
     - 109.6 ps
   * - tree stage, aligned
     - 161.8 to 198.8 ps
     - 23.2 ps
   * - hook's global route, before alignment
     - 152.1 to 191.6 ps
     - 22.1 ps
   * - hook's global route, aligned (16 delay buffers)
     - 172.2 to 195.3 ps
     - 15.3 ps

The flow's repair_design then stopped with ``[ERROR EST-0104] inconsistent parasitics state``. On the tree-stage
database a short script added one delay buffer ahead of a tap, routed it incrementally, routed the design again and
estimated its global route: repair_design stopped the same way, with or without the buffer taken out again, and
``remove_buffers`` stopped on it too. With ``estimate_parasitics -placement`` before the global-routing estimate,
repair_design ran. The hook now ends with that estimate (095bd4f). The whole stage has not been run since, and the
skew on extraction is unmeasured.

Not run
-------

Synthesis-to-sign-off of either level on the repaired RTL, the crossings check on a scan-inserted netlist (the
response gate's entry passed in func on an unplaced copy of the synthesized netlist), ``make top-bank-insertion``
with its corrected SDC path, the 900 MHz rounds, flat timing, check-targets, scan shift and the hand-off.
