Top placement on stand-in bank views
====================================

Run: ``make top-place`` at 4 threads, flow commit ``121f009``, RTL commit ``71b8c27``. The bank views were not yet
written, so the run used a bank LEF and Liberty made from the bank's port list and the planned outline, with 30 ps of
setup and 90 ps of clock-to-output at the slow corner as if the tree were balanced. Every slack here is an estimate.

The die came out at 413.2 x 430.9 um from a bank outline of 93.3 x 181.4 um, with 9.984 um channels and a 60 um spine.
The top's own logic placed at 36,000 cells (5,583 scan flops, 144 clock gates, 3,338 buffers), against the 18,000 of
the plan. The join unit is about 20,500 cells of that, because every one of the 16 result ports can write any of the
64 reorder entries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, slow, ``scan_en`` free
     - +49.0 ps / 0
   * - Setup WNS, slow, ``scan_en`` held at 0
     - +80.6 ps
   * - Hold before the tree
     - 0.0 ps
   * - SLVT share
     - 6.2%
   * - Pins on their planned sides
     - 561 of 561

The worst paths were ``scan_en`` fanning out to the scan-enable pins (a flow-only path), ``dec0_data[24]`` to its
output, and the lane ingress registers. A few slew violations remained after placement repair, the worst -21 ps.

Not run: clock tree, routing, static IR. The picture of the next run, on the real bank views, replaces this one.
