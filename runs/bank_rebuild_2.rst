Bank rebuild 2 (make from an empty build folder, views with port limits)
=======================================================================

Run: ``make bank-views`` at 8 threads from an empty ``build/`` (the stages at ``fdc9140``, the views at ``0a4178d``),
then ``make signoff-bank SIGNOFF_ARGS=--record``. RTL ``8bd3301`` with the two changes listed in the README (section
"RTL freeze"). The make run that built the database was started before the views moved to ``flow/handoff/views.tcl``,
so its last stage stopped on the old script, and ``make bank-views`` then wrote the views with every earlier stage
reported unchanged.

Result
------

The flow's final report before the ECO round reads -27.14 ps, as bank_route_2 did, and sign-off of the rebuilt bank
gives the figures of bank_rebuild_1 to the femtosecond::

    figures: ... synth_cells=36198 die_area_um2=16931 ... setup_slack_ns=0.010081 hold_slack_ns=0.009614 ...
    SIGNOFF PASS ptr_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_rebuild_1
     - This rebuild
   * - Setup, SS func (ps)
     - +10.1
     - +10.1
   * - Hold, FF (ps)
     - +9.6
     - +9.6
   * - Power (mW)
     - 69.08
     - 69.08
   * - Synthesized cells
     - 36,198
     - 36,198

Port limits in the views
------------------------

Every view now carries the limits of the bank's ports (design review, T17). At the slow corner 248 of the
288 inputs take 310 ps, and 40 take less, down to 140 ps at ``maint_data[2]``, whose net runs far into the bank::

    input maint_data[2] max_transition 140
    input maint_data[8] max_transition 170
    input maint_data[16] max_transition 180

The first views gave each output the 5 fF budget alone. The timing model gives an output the capacitance of the
bank's own wire and loads on that net (up to 34.3 fF on ``maint_resp_data[41]``, 25.5 to 29.7 fF on ``scan_out``),
and the timer adds it to the top's load, so the top's placement read 544 bank outputs over their limit, each beyond
any repair. An output's limit is now its own capacitance and the 5 fF (39.3 fF on ``maint_resp_data[41]``). The top
run on the first views was stopped at its clock tree and starts again from its floorplan.

On those views the top's placement still left 264 bank outputs over their limit, with loads up to 99.6 um from the
pin, because the resizer compares only the load behind a driver with the limit while the timer adds the pin's own
capacitance. The top now buffers each bank output at its pin after global placement (716 of 880 on that placement;
the other 164 have one load within 10 um). Two stages of the top had also stood on the first views, because the
database does not hold them and the floorplan came out the same; every top stage from global placement on now keys
on the views.

A trial placement of the top on views written from the bank's clock-tree database with estimated parasitics, where
the outputs carry no capacitance of their own, ended with no slew or capacitance miss on estimates, and every load of
a bank output within 26.4 um of its pin (60 to 75 um on ``maint_resp_data`` before). It is not kept.

Not run here: the 900 MHz rounds on this database, which ``make bank900-views`` runs next.
