Bank ECO round, third version
=============================

Run: the ``bank-eco`` stage on the routed database of bank_route_2, at 8 threads, then ``make bank-views`` and a
whole ``signoff run signoff/ptr_bank.toml``. This version replaces the first one as the committed round. It keeps
the slew repair of the second version and changes how setup is repaired.

What the round does
-------------------

``flow/ptr_bank/eco.tcl`` reads the routed database and its extraction, once for each corner, and then:

- repairs slew with ``repair_design -slew_margin 10``
- repairs setup with threshold swaps and upsizing against ``constraints/ptr_bank_func.sdc``, where ``scan_en`` is
  held at 0, with a margin of 20 ps (``BANK_ECO_SETUP_MARGIN``)
- reads the flow constraints again, where ``scan_en`` is free, and repairs hold with a margin of 10 ps
  (``BANK_ECO_HOLD_MARGIN``), so that the shift paths are covered
- locks unchanged cells during legalization and routes the touched nets again

Two more sessions follow. ``flow/ptr_bank/eco_vt_swap.tcl`` extracts the rerouted database and chooses threshold
swaps against the functional constraints with a margin of 10 ps (``BANK_ECO_VT_SWAP_MARGIN``), with registers held.
``flow/ptr_bank/eco_vt_apply.tcl`` applies those swaps to the rerouted database. A swap keeps the footprint and the
pins, so no wire changes. The resizer removes the wires of every net on a cell that it swaps, so the swaps cannot be
written from the session that chooses them.

Repair before the reroute
-------------------------

The slew repair found the same four scan-enable leaf nets as before. Setup in functional mode started at -27.1 ps
on the read-data path to ``u_maint.read_rest[36]``::

    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    worst slack max -27.14
    [INFO RSZ-0051] Resized 212 instances: 43 up, 0 up match, 0 down, 169 VT
    worst slack max 17.86
    [INFO RSZ-0046] Found 89 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 89 hold buffers.
    worst slack min 10.00
    [INFO FLW-0940] ECO changed or added 297 cells.
    [INFO FLW-0941] Rerouting 841 nets.

Detailed routing converged to no violations in 44 minutes (3,425, 695, 636, 53, 21, 19, 19, then 0), with a peak of
18.5 GB.

The reroute lost the setup repair
---------------------------------

On the new extraction, functional setup came out at -27.2 ps, on ``u_maint.read_rest[31]``, where the repair's own
estimate had every endpoint but one at +20 ps or more::

    u_maint.read_rest[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1314.91 1342.08  -27.18 (VIOLATED)
    u_maint.read_rest[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1304.15 1328.82  -24.67 (VIOLATED)

The gap of about 45 ps has not been analysed. The second version saw the same effect at about 19 ps. The repaired
nets are timed from a placement estimate until they are routed again, and the extraction of the other nets is kept,
but that alone does not explain a gap of this size.

The threshold swaps on the extraction took the loss back. With no parasitics estimated in that session, the
extraction stands for every net, so the swap pass sees exactly what the routed database gives::

    [INFO RSZ-0094] Found 114 endpoints with setup violations.
    [INFO RSZ-0051] Resized 99 instances: 0 up, 0 up match, 0 down, 99 VT
    worst slack max 10.08
    worst slack min 9.61

The first run of the swap pass wrote its own database, and sign-off then failed parasitics on 294 nets with no
wires (``_00140_``, ``_04598_`` and others, all on swapped cells). The pass was split into a session that chooses
the swaps and one that applies them to the rerouted database. The applying session stops if a swap would change a
footprint or if any net with two pins or more has lost its wires. That check was run on the broken database and
reported the 294 nets. The two new sessions, the final report and the GDS were run by hand with the stage's commands,
since the routed part of the round was unchanged. The stage key was then written from the committed scripts, so a
clean ``make`` runs the whole round again.

Results
-------

Sign-off, whole run on ``build/ptr_bank/final.*`` (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO round 1
     - ECO round 2 (not kept)
     - This round
   * - Setup, func SS
     - +2.9
     - -13.4 (40 endpoints)
     - +10.1
   * - Hold, func and shift, FF
     - +3.3
     - ..
     - +9.6
   * - Scan-enable pins over 0.32 ns
     - 31 to 35
     - 0
     - 0 (worst 306 ps at SS)
   * - Cell area (um2)
     - 5,334.9
     - ..
     - 5,344.2

Sign-off passed every check but electrical, whose slew, capacitance and port items all pass. It fails only because
the pending row ``ptr_bank:electrical`` now covers nothing::

    fail pending/*: nothing fails under the pending row ptr_bank:electrical: remove the row
    SIGNOFF FAIL ptr_bank (not signed off): 27 passed; failed: electrical

With that row removed, the bank has no open item. Power was 69.08 mW, and the record check passed against the
figures of round 1. SLVT is 9.7% of the netlist's cells, against 9.1% before the round. The round changed or added
297 cells and then swapped 99, so it touched at most 396 of about 41,000 cells (1%). Shift setup is +3,372.6 ps at
SS, and functional hold at SS is +24.9 ps.

Not run on this database: flat timing across the hierarchy, the scan shift through the four chains, the four-state
simulation and the project's target checks. The round added hold buffers on scan paths and changed no register,
clock buffer or scan connection, but the chains were not shifted again. Hold inside the bank is +9.6 ps, which
leaves room for the 4 to 6 ps that flat timing has been seen to lose.
