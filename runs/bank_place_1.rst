Bank placement and clock tree, first run
========================================

Run: ``make bank-cts`` at 4 threads, RTL commit ``71b8c27``, flow commit ``7a47a24``. Slow corner SS with maximum
RC, fast corner FF with minimum RC. Parasitics are estimated from placement, so all slacks are estimates.

Synthesis gave 36,198 cells, of which 4,525 flip-flops and 72 clock gates, with 15.0% SLVT. The outline was sized at
93.3 x 181.4 um for 52% utilization from an earlier synthesis of 37,263 cells. Placed utilization is 51.3%.

Placed timing (ideal clocks, slow corner)::

    detailed place report_wns
    wns max -33.53
    detailed place report_tns
    tns max -785.27

The worst path runs from a position register file's read data through the forward select and the 35-bit check to the
maintenance read capture (``u_maint.read_rest``) and the execute position registers. It is within the 57 ps budget
that placement allows.

After the tree and the post-tree repair (``repair_timing``, setup and hold)::

    final |  7 | 284 |  52 | 4 | 52 | +0.1% |  0.193 | 0.0 | 0.0 | 0 | ...u_gate.u_cell/ENA
    [INFO RSZ-0032] Inserted 3767 hold buffers.
    final |  0 | 3767 |  0 | +3.1% | 10.003 | 0.000 | ...writeback_position[103]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After tree and repair
   * - Setup WNS, slow (ps)
     - -33.5
     - +0.2
   * - Setup TNS, slow (ps)
     - -785
     - 0
   * - Hold WNS, fast (ps)
     - -3.4 (ideal clocks)
     - +10.0
   * - Cells (taps excluded)
     - 36,812
     - 41,521
   * - SLVT share
     - 7.7%
     - 7.6%

Most hold buffers sit on scan inputs (``SI``), because ``scan_en`` is left free in the flow so that shift paths are
repaired. The register clock arrival is 260 ps at the slow corner (147 ps fast), against the plan's budget of
about 200 ps, and the SRAM clock pins arrive up to 80 ps after the register mean. Skew at the port registers has not
been measured yet.

Not run: routing, extraction, sign-off timing.

runs/ptr_bank_place.png shows the bank of this run.
