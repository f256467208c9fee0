santolina-ptr integration
=========================

The block is handed over as one hard macro, ``ptr_top``, which contains eight placed copies of the hardened partition
``ptr_bank``. It is about 348 x 432 um (an estimate until the first synthesis), uses M1 to M9 with its signal routing
up to M7, and takes its supply from bumps on M9. Each of the two revisions, 870 MHz and 900 MHz, is delivered with its
own set of views.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Levels
     - Notes
   * - GDS
     - top, bank
     - the top's GDS contains the banks
   * - LEF
     - top, bank
     - outline, pins and routing obstructions
   * - Liberty
     - top, bank
     - slow, typical and fast, one corner written per session
   * - Verilog netlist
     - top, bank
     - after scan insertion
   * - SPEF
     - top, bank
     - one file per corner, a bank's read with ``-path`` of its instance
   * - SDC
     - top, bank
     - one file per mode, ``func`` and ``shift``

The partition port budgets are derived in the plan (:doc:`plan`, section "Port budgets").

The bank's LEF is a rectangle of 93.312 x 181.44 um that blocks M1 to M5. Its signal pins are on M5 near the middle of
its south edge, and its supply pins are the M5 straps, which the top joins from M6 by V5. Banks 0 to 3 are placed as
drawn and banks 4 to 7 mirrored about the X axis, so the pins of both rows face the spine. The top routes over the
banks on M6 and M7.

Each Liberty view is written in a session with one corner loaded and from an SDC without ``set_driving_cell``. With
several corners loaded the fast view would get the slow clock-to-output and hide hold misses, and a driving cell on the
clock port adds its delay to every arc. The macros inside the banks have typical-only views, so they are timed with a
10% derate at every level.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Port
     - 870 MHz
     - 900 MHz
     - Relation
   * - ``clk``
     - ``clk``
     - 1149.4 ps
     - 1111.1 ps
     - core clock
   * - ``axi_clk``
     - ``axi_clk``
     - 2298.9 ps
     - 2222.2 ps
     - half of ``clk``, synchronous, rising edges aligned with every other ``clk`` rising edge
   * - ``scan_clk``
     - both clock ports
     - 10 ns
     - 10 ns
     - shift mode only

``clk`` and ``axi_clk`` are timed together, with no clock groups and no synchronizers between them, so the chip must
deliver them from one source with their phase kept. Inside the block, ``axi_clk`` is balanced to ``clk`` at the
registers that cross between them.

The bank's insertion delay at its port registers is about 200 ps at the slow corner and is carried by its Liberty view.
The top balances its own registers to the bank port registers within 30 ps. Port budgets count from the mean clock
arrival at the port registers, so the chip sees the block's insertion delay as clock latency only.

Port budgets
------------

The outside delay is the part of the period that the chip uses, for inputs and for outputs alike. Minimum delays are
0. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock and share
     - 870 MHz
     - 900 MHz
   * - ``ord0_*``, ``ord1_*``, ``dec0_*``, ``dec1_*`` (west)
     - 65% of ``clk``
     - 747.1 ps
     - 722.2 ps
   * - ``exe_*`` (north)
     - 45% of ``clk``
     - 517.2 ps
     - 500.0 ps
   * - ``s_axi_*``, ``sts_*`` (south)
     - 50% of ``axi_clk``
     - 1149.4 ps
     - 1111.1 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 50% of ``scan_clk``
     - 5 ns
     - 5 ns

The share left inside the top, after the setup uncertainty of 3% of the period, is 367.8 ps (355.6 ps at 900 MHz) for
the order and decision ports, 597.7 ps (577.8 ps) for the reports and 1080.4 ps (1044.4 ps) for the AXI and status
ports. Each of these ports meets a register next to its pins.

``rst_n`` and ``axi_rst_n`` are asynchronous. Their paths to the synchronizers are bounded at 1.0 ns and have no hold
check. ``scan_en`` is held at 0 in ``func``.

Reset and bring-up
------------------

Both resets may be asserted and released at any time relative to the clocks, and both clocks must run while either is
low. The minimum lengths are 9 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for ``axi_rst_n``. What each
reset does alone and together is specified in :doc:`interface`.

At power-up software brings the engine into service as follows:

#. Hold ``rst_n`` and ``axi_rst_n`` low for at least their minimum lengths with both clocks running, then release them.
#. Wait until ``STATUS[0]`` reads 0.
#. Load the limits and then the positions of every slot in use (``SLOT_CMD`` commands 1 and 3).
#. Clear ``ALARM``.
#. Write 0 to ``CONTROL`` to clear kill. Orders taken after the write response are checked against the loaded slots.

The kill switch is set by either reset, so the engine rejects every order with ``KILLED`` until step 5. After a core
reset alone the positions are invalid and software repeats steps 2 to 5. After an AXI reset alone the core keeps its
state, and software only clears kill again. Outstanding AXI transactions are dropped by an AXI reset, so
the AXI master must be reset with the slave.

Scan
----

The block has full scan with SDFH flops and eight chains, shifted by ``scan_clk`` on both clock ports with ``scan_en``
high. Clock gates pass the clock while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Path
   * - k = 0 to 7
     - ``scan_in[k]``, ``u_bank{k}`` chains 0, 1, 2 and 3, the top's segment k, ``scan_out[k]``

The RTL joins ``scan_in[k]`` and the four chains of ``u_bank{k}``, so every bank pin keeps its RTL net and the
netlist after layout stays equivalent to the synthesized one. The flow stitches only the top's own flops, after the
first global placement, between chain 3 of ``u_bank{k}`` and ``scan_out[k]``. The top flops are split into four
columns of equal count from west to east, and each column into a north and a south half (north for chains 0 to 3,
south for 4 to 7). Chain k takes bank k because banks and columns are both counted from west to east. The last
scan output of each bank then lies at most 17 um from its segment's column, and no two of these links cross.
Each segment runs east to west, so it ends near the scan pins on the west edge. The split follows the first
placement, and the placement that follows moves some flops across the middle of the spine.

Each bank chain holds 1,131 or 1,132 flops and each top segment 697 or 698, so a top chain is 5,222 or 5,223 flops
long and a load takes about 52 us at 100 MHz. The scan shift simulation measures these lengths on the netlists.
SDFH has only an inverting output, so a chain may invert its data, and the pattern tool must take each chain's
polarity from the netlist. The reset synchronizers are in the chains, but no chain ends on a synchronizer's first
stage.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner. VDD and VSS bumps alternate on M9 at about
35 um, over the banks and over the channels. The top's ``power.sources`` list gives the strap points under each bump
pad.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Basis
   * - bank power
     - about 25 mW
     - 20 mW of macros, logic estimated
   * - block supply current
     - about 335 mA
     - estimate
   * - bump sites
     - about 120, 60 per rail
     - 35 um pitch over 348 x 432 um
   * - static IR drop, bank
     - at most 0.5%
     - specification's share
   * - static IR drop, top
     - at most 2.0%
     - specification's share

The 2.5% per rail is used up inside the block and counts from the bump pads. Any drop in the package and the chip's
bump connections comes on top of it. The power figures are replaced by the sign-off power run on the workload's
activity.
