Bank rebuild 1 (make from an empty build folder)
================================================

Run: ``make bank-views`` at 8 threads in a fresh checkout of ``7a853dc`` with an empty ``build/``, then
``signoff run signoff/ptr_bank.toml`` on its result. RTL ``8bd3301``. The ECO stage is the third round as committed,
now through the shared procedures in ``flow/common/eco.tcl``. The make run was restarted once after global routing,
so that the ECO stage took the Makefile of that commit; every stage before it was then reported unchanged.

Result
------

Every database of the rebuild equals the one that bank_eco_3 signed off, byte for byte: the routed database
(``5_route.odb``), the final database before and after the ECO round, the final netlist, the abstract and the three
Liberty views. The extraction differs only in its date line, and the GDS only in its timestamps. The top's views are
therefore the same whichever of the two builds it reads.

Sign-off of the rebuilt bank gives SIGNOFF PASS with the limits as now locked (IR 0.3% for the bank, outline goal
16,931 um2)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=16931 ... setup_slack_ns=0.010081 hold_slack_ns=0.009614 ...
    SIGNOFF PASS ptr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_eco_3
     - This rebuild
   * - Setup, SS func (ps)
     - +10.1
     - +10.1
   * - Hold, FF (ps)
     - +9.6
     - +9.6
   * - Static IR (%)
     - 0.21 against 0.5
     - 0.21 against 0.3
   * - Die area (um2)
     - 16,930.5
     - 16,930.5 against the goal of 16,931

The DRC check ran its deck on 38 of the die's 190 windows, as in bank_eco_3.
