Top ECO 1 (the rebuilt top's ECO round)
=======================================

Run: ``make top-eco`` at 7 threads on the routed and extracted database of top_route_4 (RTL ``fc3d695``), twice.
The first attempt, at ``59c0459``, trimmed the extracted clock before its repairs. Its detailed route did not
converge, so the second attempt, at ``1d5fab0``, repairs without the trim.

Clock before the trim
---------------------

The trim's own report on the extraction of top_route_4 (slow corner, clock pins of the banks and of the top's
registers)::

    clock extracted: bank clk pins 309.0 to 322.0 ps, mean 315.6 ps
    clock extracted: 5325 top registers on clk 483.6 to 535.4 ps, 168.0 to 219.8 ps after the mean bank clk pin
    clock extracted: crossing registers on clk 493.3 to 516.0 ps, on axi_clk 507.0 to 527.0 ps, skew 33.7 ps

With the bank's port registers at 174.1 to 189.7 ps after its clock pin, the largest skew between a top register
and a bank port register is 52.3 ps (535.4 ps against 483.1 ps), against 30 ps. The top's own registers already
spread over 51.8 ps, so no delay at the bank pins alone can meet the target.

Attempt 1: trim, then repair
----------------------------

The trim delayed 414 clk leaves and the eight bank clock pins, and its report put the skew at 25.1 ps and the
crossing at 18.8 ps::

    [INFO FLW-0946] Clock trim: 414 clk leaves lie over 5 ps before 520.6 ps.
    clock trimmed: 5325 top registers on clk 504.4 to 528.2 ps, 165.8 to 189.5 ps after the mean bank clk pin
    clock trimmed: crossing registers on clk 510.6 to 525.9 ps, on axi_clk 507.0 to 527.0 ps, skew 18.8 ps
    [INFO FLW-0949] Clock trim added 492 delay buffers.
    [INFO FLW-0953] ECO changed or added 1018 cells.
    [INFO FLW-0954] Rerouting 1703 nets.

The detailed route stopped once on a pin without an access point (DRT-1231, the SE pin of a join store flop beside
the new buffers). The script destroyed that flop's wires and routed again, and the second route stalled:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 64
   * - Violations
     - 4,392
     - 2,061
     - 1,996
     - 1,062
     - 1,028
     - 1,026

Of the 1,026 violations 681 are metal spacing and 190 shorts, on M2 (447), M3 (319) and M1 (118). 918 lie within
3 um of one of the 512 delay buffers, 901 name a clock net, and 828 of the 1,979 net references name a net that
carries the tree's double-spacing rule. They sit in the spine center (x 180 to 260 um) and at the west end (x 40 um),
where the join store's and the decision registers' clock gates stand close together. The delay buffers were made at
each leaf's clock input and placed by the legalizer among the densest cells, and the clock nets that were split
there kept their wide spacing rule. The final report of the ECO database read -22.7 ps of setup on the flow's
constraints and 16 slew misses, so the database was not judged in sign-off.

The trim is now off (``TOP_ECO_CLOCK_TRIM = 0``), and the balance between the levels stays open. A trim that adds
fewer buffers (delaying early leaves only to the lower edge of the window), places them away from the clock gates
and routes the split nets without the wide rule, or a balance set in the tree itself, needs a new clock stage.

Attempt 2: repair without the trim
----------------------------------

The same round without the trim changed 415 cells (44 slew buffers, 2 resized cells, the rest hold buffers) and
rerouted 826 nets. The hold repair stopped short on the estimates::

    [INFO RSZ-0046] Found 407 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -2.78

The detailed route converged in seven iterations (1,970, 856, 804, 7, 3, 3, then 0 violations) in about 50 minutes.
A whole sign-off run on its database passed every group but two:

::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 16 pins over; worst _57293_/B1 0.3489 ns (at most 0.32)
    OPEN  slack        28 of 30 items passed
        fail hold/func/FF: -0.000841 ns, ord0_valid to g_lane[0].u_ingress.entry_data[1][8]$_DFFE_PP_/D;
          3 of 13580 endpoints miss
        fail hold/shift/FF: -0.000111 ns, ord0_valid to g_lane[0].u_ingress.entry_data[1][8]$_DFFE_PP_/D;
          1 of 13580 endpoints miss

Every other group passed, among them equiv, rtl, crossings, lvs, routing, ir, gatesim, bench, coverage and mutants.
Two more failed for reasons outside the database: levels, because the build folder of that run held no sign-off run
of the bank on the same GDS (the bank's own run is repeated there), and record, because the pending list still
carried its row while the run wrote the top's 16 figures to runs/signoff.csv.

The worst setup path runs from ``ord0_valid`` through its fanout tree to ``entry_data[1][12]`` (+6.8 ps at SS),
and the same tree ends in the hold miss at ``entry_data[1][8]``, whose own setup slack is 47 ps. Port delays count
from the register nearest the mean clock arrival, and the ingress registers are clocked about 77 ps after it at FF,
so the order ports' paths hold a narrow window. The slew misses are on nets whose extraction came out above the
estimate that the round repaired on.

Own checks on attempt 2
-----------------------

``check-targets`` on the extracted database::

    ptr_top: spine utilization 24.2% of the 23943.7 um2 of rows between the bank rows
    ptr_top: SLVT 2234 of 43293 cells (5.2%, the target's measure)
    ptr_top: slow corner, 5325 top registers on clk: 472.9 to 526.3 ps, mean 490.5 ps
    FAIL ptr_top: top registers against bank port registers skew by up to 47.8 ps, over 30 ps
    FAIL ptr_top: axi_clk against clk at the crossing registers skews by up to 35.8 ps, over 30 ps

Flat timing across both netlists, each bank's extraction read once per copy::

    flat slow func: setup WNS 10.1 ps ... hold WNS 0.5 ps ... PASS
    flat slow shift: setup WNS 851.7 ps ... hold WNS 0.5 ps ... PASS
    flat fast func: hold WNS -15.2 ps, TNS -368.0 ps, 107 failing endpoints
    flat fast shift: hold WNS -12.7 ps, TNS -104.3 ps, 22 failing endpoints

Two faults of the flat script explain its fast-corner misses, and neither is a fault of the database:

- The order-port paths fail because the port delays count from the register nearest the mean clock arrival, and in
  the flat netlist that mean also takes in the 36,000 bank registers. The reference register came out at 284.3 ps
  at FF, against the ingress registers at 367.6 ps. Flat timing now reads the top's constraints as written on its
  routed database (``make handoff``), whose reference registers are those of the top's sign-off.
- The shift-mode misses cross a bank boundary, for example the last register of a bank chain to a top register
  (``u_bank3/...writeback_position[73]`` to ``u_join.verdict_release[41]``, -12.7 ps). In the flat session the
  bank's output buffer drives the top register's pin with no wire at all, while the bank alone reads 53 ps and 25 fF
  from that buffer to its ``scan_out[3]`` pin at FF, and the top's extraction holds 10.8 fF more beyond the pin. The
  two extractions are read as separate networks and are not joined at the bank pin, so every boundary path reads
  short: hold pessimistic and setup optimistic. This was open at this run and is fixed by the joined SPEF of the
  design review, T12 (run record "Top ECO 2").

With the constraints as written on the routed database, the fast corner read::

    flat fast func: hold WNS -12.7 ps, TNS -38.1 ps, 8 failing endpoints
    flat fast shift: hold WNS -12.7 ps, TNS -31.6 ps, 3 failing endpoints

Three of them are the boundary paths above (``verdict_release[41]``, ``credit_lane0[2]`` and ``held_index[2]``), and
the other five are the lane 0 ingress registers, at -2.0 ps at most, the misses that sign-off reads at -0.84 ps. The
scan shift passed on the final netlists of both levels (bank chains 1131, 1131, 1131 and 1132 flops, top chains 5223
or 5222 with the banks' segments), and the four-state reset run passed.

Touch-up
--------

A second pass (``make top-touchup``) repairs on the round's own extraction: slew with a 20 ps margin, hold with a
3 ps margin, and a delay buffer ahead of any register pin that the repair leaves and that has 30 ps of setup to
spare.

Its log::

    worst slack min -0.86          (on the round's extraction, flow constraints)
    [INFO RSZ-0034] Found 162 slew violations.
    [INFO RSZ-0038] Inserted 61 buffers in 140 nets.
    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack min 4.70
    [INFO FLW-0956] Touch-up changed or added 87 cells.
    [INFO FLW-0957] Rerouting 166 nets.

No pin was left for the delay buffer. The detailed route of the 166 nets took about 45 minutes on a loaded machine
(1,837, 562, 498, then 1, 1 and 0 violations). Sign-off's timing groups on the result::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 13 pins over; worst _57293_/B1 0.3484 ns (at most 0.32)
    figures: period_ns=1.1494 setup_slack_ns=0.005381 hold_slack_ns=0.004402

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top_route_4, before the round
     - After the round
     - After the touch-up
   * - Setup, SS (ps)
     - +17.0
     - +6.8
     - +5.4
   * - Hold, FF (ps)
     - -5.4 (86 endpoints)
     - -0.84 (3 endpoints)
     - +4.4
   * - Slew misses at SS
     - 38, up to 0.394 ns
     - 16, up to 0.349 ns
     - 13, up to 0.348 ns

Eleven of the 13 slew misses are loads of one net, ``net7861``, which a BUFx10 (``place7871``) drives to 47 loads.
The repair buffered other nets but left this one, and why it did is not yet known. The other two are a bank output (``maint_resp_data[425]`` of ``u_bank6``,
driven by the bank's own output buffer over the top's wire) and a long wire behind ``wire16447``. The next touch-up
splits ``net7861`` by location and buffers the other two next to their drivers.

A whole sign-off run on the touch-up's database was started with the stage's results in the folder that sign-off
reads, and a new make run rewrote that folder with the ECO round's database while the run went on, so its lvs
(13,382 shapes and 817 cells that differ between the database and the GDS) and everything after it judged a mix of
two databases. That run was stopped and is not recorded. The ECO stage now writes its result under its own name
(``eco.odb`` and the rest), and only the touch-up writes the final database. The touch-up's database was copied
aside and judged again by a whole run with ``-D layout`` naming the copy, with ``--record``::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 13 pins over; worst _57293_/B1 0.3484 ns (at most 0.32)
    figures: ... cell_area_um2=5907.5 wire_length_um=5.5459e+05 power_mw=214.93 period_ns=1.1494
      setup_slack_ns=0.005381 hold_slack_ns=0.004402 ...
    SIGNOFF OPEN ptr_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
      faults, record

Every other group passed, levels among them, since the bank's own whole run (SIGNOFF PASS, 29 checks) was repeated
in the same build folder on the same GDS. Its figures are in runs/signoff.csv.

``check-targets`` on the touch-up's database: 43,358 cells at the top, spine utilization 24.2%, SLVT 5.2%, 47.8 ps
between the top registers and the bank port registers and 35.1 ps at the crossing registers. The scan shift passed
on its netlist with the same chain lengths. Flat timing on it::

    flat slow func: setup WNS 5.4 ps ... hold WNS 1.8 ps ... PASS
    flat slow shift: setup WNS 851.7 ps ... hold WNS 1.8 ps ... PASS
    flat fast func: hold WNS -12.6 ps, TNS -29.9 ps, 3 failing endpoints
    flat fast shift: hold WNS -12.6 ps, TNS -29.9 ps, 3 failing endpoints

The three are the bank-boundary paths of T12 (``verdict_release[41]``, ``credit_lane0[2]`` and ``held_index[2]``);
the order-port misses are gone.

runs/ptr_top_eco_1.png shows the touch-up's database, drawn with the settings of ``make top-picture`` (fill, decaps
and taps left out) from a DEF of the copy that sign-off judged.

Touch-up with load splits
-------------------------

The touch-up now also splits each net that still has a load over the slew limit after its slew repair: the half of
its loads farthest from the driver moves behind a new BUFx6f at their centre. On the round's database it split
``net7861`` (24 of 47 loads) and the bank output ``maint_resp_data[425]`` (its one load, which leaves the bank's
output buffer driving the same wire, so that split cannot help). Its detailed route converged (2,024, 584, 530, then
8 to 15 for some iterations, then 0). Sign-off's timing groups on its database (``--only slack,electrical``, at
``ffabb47``)::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst touchup_split_1/A 0.3258 ns (at most 0.32)
    PASS  slack        30 of 30 items passed
    figures: period_ns=1.1494 setup_slack_ns=0.005381 hold_slack_ns=0.000334

Twelve of the 13 slew misses are gone. The one left is the input of the buffer that split the one-load bank output
net, which the split placed at the load, as expected. A buffer for such a net belongs between the driver and the
load, near the bank pin. The whole sign-off run on this database has not been made.

