Top rebuild 1 (on the bank's views with port limits)
====================================================

Run: ``make top-global-route`` at 7 threads on the views of run record "Bank rebuild 2", flow commit ``4887177``, RTL
``8bd3301`` with the two changes listed in the README (section "RTL freeze"). The stages before the floorplan were
taken from an empty build folder. Figures at placement are on estimated parasitics with ideal clocks.

Placement
---------

The step after global placement buffered the bank outputs at their pins::

    [INFO FLW-0964] Buffered 716 bank outputs at their pins, 164 left with one load within 10 um.
    [INFO FLW-0962] Moved 306 cells from the bank rows to the spine edge.
    [INFO FLW-0963] Cut the channel wires of 212 edge ports with 636 repeaters, 636 nets held.

Timed on the placed database with the functional SDC and the slow views, no pin is over its capacitance or slew
limit, and every load of a bank output lies within 10.4 um of its pin.

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Views with the budget alone as the output limit
     - Views with port limits, no output buffers
     - Views with port limits and output buffers
   * - Capacitance misses
     - 544
     - 264
     - 0
   * - Slew misses
     - 0
     - 0
     - 0
   * - Farthest load of a bank output (um)
     - 26.2
     - 99.6
     - 10.4
   * - Setup WNS, slow func (ps)
     - +15.3
     - +45.2
     - +45.8

The first two columns are the stopped runs of run record "Bank rebuild 2". On the first views the resizer buffered
toward limits that no buffer could meet, and on the second it left the outputs alone.

Global route
------------

Global routing with its setup and hold repair ends with no overflow on any layer (M2 to M4 at 18 to 19% of their
resources) and no slew, capacitance or fanout violator on the routed estimate::

    worst slack max 19.77
    tns max 0.00

The detailed route, the ECO round and the touch-up (``make top-touchup``) follow from this database. Not yet run
here: the detailed route and every stage after it, sign-off, check-targets and flat timing of the rebuilt top.
