Bank rebuild 3 (make from an empty build folder, released views)
=================================================================

Run: ``make bank-views`` at 8 threads from an empty ``build/``, started at ``e9739d9`` (no input of a bank stage has
changed since), then ``make bank-release`` and ``make signoff-bank SIGNOFF_ARGS=--record`` at ``09c92ae``. RTL
``8bd3301`` with the two changes listed in the README (section "RTL freeze"). The stages are those of bank_rebuild_2,
so this run shows again that the bank repeats exactly at 8 threads, and it is the first whose views are released for
the top.

Result
------

Every stage repeated bank_rebuild_2. The detailed route converged in the same eleven iterations (16,072, 3,765,
3,052, 298, 126, 68, 28, 28, 3, 3, 3, then 0 violations), the final report before the ECO round read -27.14 ps, and
the ECO round changed 297 cells, rerouted 841 nets and made 99 threshold swaps::

    [INFO FLW-0940] ECO changed or added 297 cells.
    [INFO FLW-0941] Rerouting 841 nets.
    [INFO FLW-0946] Applied 99 threshold swaps.

Sign-off gives the figures of bank_rebuild_1 and bank_rebuild_2 to the femtosecond, so ``runs/signoff.csv`` is
unchanged. The rebuilt check, new here, holds the released views to the ones just built::

    PASS  rebuilt      4 of 4 items passed, 1 s
    figures: bench_orders_per_cycle=2 bench_same_slot_legs_per_cycle=1 bench_uncontended_latency_cycles=10 synth_cells=36198 die_area_um2=16931 core_area_um2=16830 cell_area_um2=5344.2 wire_length_um=3.4065e+05 power_mw=69.081 period_ns=1.1494 setup_slack_ns=0.010081 hold_slack_ns=0.009614 timed_endpoints=20040 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ptr_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

The gate-level bench ran the tests added for the mutants (design review T18) on the routed netlist for the first
time (``gatesim 24 of 24 items passed``).

The bank's own target check on the same database (``scripts/check_targets.py bank``)::

    ptr_bank: utilization 53.5% of the 16829.8 um2 core area: 41103 standard cells of 5344.2 um2 and 10 macros of 3651.6 um2 (well taps would add 0.3 points, fill and decap cells are left out)
    ptr_bank: SLVT 3995 of 41103 cells (9.7%, the target's measure), 9.9% of the cell area
    ptr_bank: slow corner, port registers: 388, insertion 174.1 to 189.7 ps, mean 182.3 ps, spread 15.6 ps
    ptr_bank: the top's flow takes this bank's port-register insertion (174.1 to 189.7 ps, mean 182 ps)
    check-targets ptr_bank: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_rebuild_2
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
   * - Routed cells
     - 41,103
     - 41,103

Released views
--------------

``make bank-release`` copied the LEF and the three Liberty views into ``views/ptr_bank`` (300 kB a view, 64 kB for
the LEF). With a generator line at the head of every file, the rebuilt check failed on the LEF, which it compares as
text, while the Liberty views, compared by figure, passed::

    FAIL  rebuilt      3 of 4 items passed, 1 s
            fail views/ptr_bank/ptr_bank.lef: differs from build/ptr_bank/ptr_bank.lef

Only the Liberty views now carry the line, and ``views/README.md`` names the generator of every file. The check that
compares the top flow's insertion settings with the bank was seen to fail on a changed setting (175.0 ps for the
lowest port register)::

    FAIL ptr_bank: the top's flow takes 175.0 to 189.7 ps, mean 182 ps, for the bank's port registers, and this bank gives 174.1 to 189.7 ps, mean 182.3 ps

Not run here: the 900 MHz rounds on this database and the top on the released views, which follow in their own
records. Figures that rest on the SRAMs' typical-only views are estimates.
