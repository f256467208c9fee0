Bank trial synthesis: pending-spread entries
============================================

Run: Yosys with ``read_slang``, mapped to ASAP7 LVT at the slow corner, macros as black boxes, RTL of commit
``71b8c27`` with ``PENDING_SPREADS`` set by hand. The flip-flops mapped to ``DFFHQx4`` in this run, so the cell
counts are a guide for the sizing parameter and not the flow's figures.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 11
     - 26,046
     - 4,468
     - 3,876
   * - 12
     - 26,151
     - 4,525
     - 3,896
   * - 13
     - 26,388
     - 4,583
     - 3,941
   * - 16
     - 27,258
     - 4,763
     - 4,080

Eleven entries come nearest the specification's 26,000 cells, but a bank bench then ran spread legs at 0.74 of the
peak, because an entry freed at a verdict is granted again only after the plan's six-cycle lifetime. Twelve is the
smallest count that holds one spread leg per sub-bank per cycle, and it costs 105 cells more than eleven. We set
``PENDING_SPREADS`` to 12.

The flow's own synthesis of the same RTL (run ``bank_place_1``) gives 36,198 cells, because the flow maps registers
to the scan-capable ``DFFHQN`` and keeps LVT and SLVT adders apart. The corrected planned size of a partition is
therefore about 36,000 cells, against the specification's estimate of 26,000.
