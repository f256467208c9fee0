santolina-ptr design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the
plan. They worked concrete cases through it and reported only faults they could show. A second review of the revised
plan found six more cases. Every finding below was upheld, R4 in part, and the plan and :doc:`interface` carry the
fixes. The runs named are those of the top testbench and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Lane 0 has an older leg queued for a sub-bank. Both lanes then send a buy of 100 on one slot with room for 100.
       Because the issue weight counted from the queue head, lane 1's leg issued first and passed.
     - high
     - The weight counts cycles since entry into the bank. Every queue is first in, first out, so the oldest request
       is always a head, and same-cycle arrivals go lane 0 first with a backlog too.
     - testbench run contention, sub-bank pipeline model
   * - R2
     - An AXI reset in the middle of a limit load cleared only the AXI half of the handshake. The next load never ran
       but was answered ``OKAY``. A core reset alone could replay or drop a command, and core-side transfers were
       taken while the core was in reset.
     - high
     - Either domain's synchronized reset clears both halves, except that after an AXI reset the core half waits for
       and drops the response of a command already in a bank. Core-side transfers wait until the core reset ends. A
       command cut by a core reset ends with ``SLVERR`` (see S6 for the AXI reset). The minimum reset length includes
       one ``axi_clk`` period.
     - testbench runs reset_core and reset_axi, with a reset in each cycle of a slot command and an access in the
       first cycle after it, and the join and handshake model
   * - R3
     - ``ord0_ready`` was loaded from live state one edge before the ingress logic took its reset, so an order handed
       over at that edge was taken and lost. ``exe_ready`` and the AXI ready signals had the same window.
     - medium
     - Ready registers take an earlier synchronizer stage than the logic (see S1), so every ready output is low from
       the first edge at which the logic behind it is in reset. Transfers taken before that are lost with the orders in
       flight.
     - assertion in testbench runs reset_core, reset_axi and reset_both, with the reset asserted in each cycle around
       a transfer
   * - R4
     - As reported, the west-edge outputs would miss their 65% budget by 20 ps behind a 300 ps tree. This does not
       stand, because port budgets count from the mean clock arrival. What stands is that no latency budget was set,
       leaving about 200 ps of skew on every registered top-to-bank input.
     - medium
     - The bank's insertion delay at its port registers is held to about 200 ps at the slow corner, and the top
       balances its registers to the bank port registers within 30 ps. ``axi_clk`` is balanced to ``clk`` at the
       crossing registers.
     - post-CTS insertion and skew reports at both levels and the top's hold-buffer count, in the run records
   * - R5
     - Each bank draws 20 mW of macro power at 1.7 to 1.9 W/mm2, and two macro columns meet at every channel. The IR
       split was not derived, and the top grid started at M6, leaving the top's own cells without supply.
     - medium
     - The top grid adds M1 and M2 rails and M5 straps in the spine and channels. The 2.5% is shared as 0.3% for the
       bank and 2.2% for the top. Bumps are placed over the channels too, and static IR is run on one bank and on
       the top before the bump plan is fixed.
     - sign-off grid and IR checks at SS at both levels with the bump sources (bank 0.24% and 0.26%, top 2.09% and
       1.80%, run record "Make signoff 2"), and the unconnected-supply check of the placement flow in CI
   * - C1
     - A request two cycles behind reads its row in the cycle the row is written. The plan said this never happens.
     - low
     - The write-back forward replaces that read, so the macro's read-during-write behaviour is never relied on.
     - testbench run same_slot, with legs one and two cycles apart, and the sub-bank pipeline model
   * - S1
     - The ready registers were driven from the first flop of a two-flop reset synchronizer, which can be
       metastable.
     - high
     - Ready registers take the stage before the last of ``ptr_reset_sync`` and the logic the last. The AXI ready
       gate of core-side transfers must lead the core logic by two ``clk`` edges, because an AXI handshake lands two
       edges after its ready register, so the core synchronizer has four flops and the gate takes stage 2. The AXI
       synchronizer has three. Each extra flop adds one cycle to the minimum reset length.
     - testbench runs reset_core, reset_axi and reset_both at the minimum lengths, and the sign-off crossings check
   * - S2
     - A 128-bit position load crossed the maintenance port in two halves, and a fill between the halves could tear
       it.
     - high
     - The bank holds the first half and writes all 128 bits in one issue. A slot read is captured in one issue and
       returned in three beats. Position loads and slot reads are listed among the meeting requests.
     - testbench run axi, with a fill between the two halves of a position load followed by a slot read
   * - S3
     - Lane 0 priority failed when lane 0's order was stalled in the top, because lane 1's order reached the bank
       first.
     - medium
     - Lane 0 goes first only for orders broadcast in the same cycle. Between lanes the order is free whenever either
       lane has an order waiting in the top.
     - testbench run contention, which accepts either outcome when an order waits in the top
   * - S4
     - After a core reset, orders reported as lost still held their reservations in the positions.
     - medium
     - A core reset makes every position invalid and sets kill. Software reloads every slot before it clears kill.
     - testbench run reset_core, with orders rejected ``KILLED`` until the slots are reloaded and kill is cleared
   * - S5
     - The decision of a leg whose limit word has a parity error was undefined, so a leg could pass on a corrupted
       limit.
     - high
     - The leg fails without reserving quantity, with reason ``PARITY``, and raises the alarm. A spread releases its
       other leg.
     - testbench runs axi and spreads, with a raw limit load of wrong parity
   * - S6
     - An AXI reset clears the slave's own response logic, so it cannot end a cut command with ``SLVERR``.
     - medium
     - ``SLVERR`` is given only for a core reset alone. An AXI reset drops outstanding transactions without a
       response, and the master is reset with the slave.
     - testbench run reset_axi

Findings on the first routed top
--------------------------------

The first whole sign-off run of the routed top and the review of its run record found the faults below. Each row
names the run that shows the fix so far.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - T1
     - The first stage of the core reset synchronizer also fed the AXI slave's ready gate for core-side transfers,
       so a metastable value could reach an AXI register (crossings on the routed top).
     - high
     - The core synchronizer has four flops. The gate takes stage 2, still two ``clk`` edges ahead of the core
       logic, and the logic takes stage 4. The core reset minimum becomes 9 cycles.
     - testbench runs reset_core and reset_both at the new minimum, and crossings on the routed top
       (runs/top_route_4.rst)
   * - T2
     - The chain stitch rewired the 32 bank ``scan_in`` pins away from their RTL tie-offs, so the layout netlist
       was not equivalent to the synthesized one.
     - medium
     - The RTL joins ``scan_in[k]`` through the four chains of ``u_bank{k}``, and the flow stitches only the top's
       own flops between the bank's last chain and ``scan_out[k]``.
     - equiv on the routed top (runs/top_route_4.rst), and the scan shift simulation on a placed netlist
       (runs/top_route_3.rst)
   * - T3
     - 2,685 of 5,519 registers found no partner in the RTL, and 4 ``entry_done`` registers were reported as
       different.
     - medium
     - The rewired bank scan inputs (T2) broke the check's pairing of registers. With the chains joined in the RTL,
       every register pairs on a placed top, and the rtl check found none of 5,647 registers different there
       (runs/top_route_3.rst). No run record shows a separate check of the ``entry_done`` registers, and we made no RTL
       change. The spreads run now drives both lanes to their last reorder entries and wraps. Mapping the register
       arrays word by word in synthesis kept every element name, but it moved wide AND-OR write multiplexers into the
       spine center, where detailed routing stopped converging (1,103 violations after eight iterations), and we took
       that change back.
     - rtl on the routed top (runs/top_route_4.rst), testbench run spreads
   * - T4
     - The buffer at each north and south pin drove the whole 180 um channel wire to the spine. Global route read
       +1.4 ps and extraction -50.8 ps with 114 slew misses, because extraction puts a straight wire's coupling
       capacitance at its far end.
     - high
     - A BUFx6f every 80 um at most along each channel wire from global placement, held by dont_touch nets. The
       estimate takes the extracted M4 and M6 capacitance, and the global-route repair keeps 30 ps of setup margin.
     - slack and electrical on the routed top, with setup +17.0 ps and 38 slew misses up to 0.394 ns before its ECO
       round (runs/top_route_4.rst). After the round they read +6.8 ps and 16 slew misses, and after the touch-up
       +5.4 ps and 13 slew misses up to 0.348 ns, 11 of them on one net inside the spine (runs/top_eco_1.rst)
   * - T5
     - Three west-edge pins sat one track from M6 straps and broke M6 spacing.
     - low
     - The pin placer keeps two tracks (0.128 um on M6) clear of every strap end.
     - routing on the routed top, with 0 router violations (runs/top_route_4.rst). The drc, lvs and routing checks
       pass after the ECO round (runs/top_eco_1.rst)
   * - T6
     - Two shift-mode endpoints (``credit_exe`` QN to SI) missed hold by 0.014 ps after extraction.
     - low
     - The top's ECO round repairs hold with a 10 ps margin. The touch-up keeps 6 ps, because flat timing read the
       order inputs' hold 0.7 ps worse than sign-off and the touch-up's edits are timed on the old extraction until
       the reroute.
     - slack, which read -0.84 ps after the ECO round at three order-port endpoints, where the repair stopped on its
       estimates (RSZ-0064). It read +4.4 ps after the touch-up stage, which repairs on the round's extraction
       (runs/top_eco_1.rst)
   * - T7
     - Static IR read 2.48% on VDD and 2.26% on VSS at the typical corner against 2.2%. Zeroing one layer's
       resistance at a time showed M7 as the main cause, because each bank's current is drawn through the M6 and M7
       straps over its middle.
     - medium
     - M7 straps every 3.6 um (were 10.8 um), and M8 and M9 at 2.0 um every 6.0 um (were 1.6 um every 8.0 um).
       The capped V7 and V8 arrays hold under 0.1% of the drop.
     - ir at SS on the rebuilt top, 2.09% and 1.80% (run record "Make signoff 2"), and ``make top-ir-banks`` with
       each bank's current on its M5 pins (runs/top_route_3.rst)
   * - T8
     - The top's registers were 66.5 ps from the bank port registers and ``axi_clk`` 39.7 ps from ``clk`` on the
       extracted top, because the stock tree reached the east banks early and was balanced afterwards.
     - medium
     - The top's tree is laid out from the floorplan (trunks to the spine center and binary trees of equal hops to
       the bank columns and register taps), and the ECO trims early leaves on the extracted clock.
     - check-targets at global route (runs/top_route_3.rst). On the extracted top it read 47.8 ps and 35.8 ps after
       the ECO round (T10, runs/top_eco_1.rst), and 24.1 ps and 27.6 ps after the touch-up with the threshold trim
       (runs/top_eco_2.rst)
   * - T9
     - The bank's third ECO round was finished by hand, and the top was built on a copy of views from an unkept bank
       version.
     - medium
     - Both levels are built by ``make`` from committed scripts. The bank was rebuilt from an empty build folder and
       its databases compared with the signed-off ones, and the top reads the views of that build.
     - runs/bank_rebuild_1.rst
   * - T10
     - The ECO's trim of the extracted clock put 492 delay buffers at the leaves' clock inputs, among the densest
       cells of the spine center and the west end. The reroute stalled at 1,026 violations (918 within 3 um of a
       delay buffer, 828 net references on nets with the tree's double-spacing rule).
     - high
     - The trim by delay buffers is off (``TOP_ECO_CLOCK_TRIM = 0``). The touch-up trims instead by SLVT twins of
       the late clock cells (42 leaf, branch and bank-tree buffers), which keep footprint, pins and wires, and a
       threshold-swap setup repair takes back the order inputs that the earlier leaves leave short.
     - runs/top_eco_1.rst and runs/top_eco_2.rst
   * - T11
     - Flat timing read the order ports' hold at -15.2 ps where sign-off read -0.8 ps, because in the flat netlist
       the mean clock arrival that the port delays count from also took in every bank register.
     - medium
     - Flat timing reads the top's constraints as written on its routed database (the hand-off SDC), whose port
       delays name the same reference registers as the top's sign-off.
     - flat-timing on the final top (runs/top_eco_1.rst)
   * - T12
     - Flat timing loses the top's part of each net that crosses a bank boundary. A bank's ``scan_out[3]`` wire
       (25 fF, 53 ps at FF inside the bank, 10.8 fF more at the top) reads as no wire at all between the bank's
       output buffer and the top register. Boundary paths therefore read short, which makes hold pessimistic and
       setup optimistic.
     - high
     - scripts/spef_stitch.py joins the top's and the bank's part of each such net into one network of one SPEF
       for the whole design, which flat timing reads once. The three boundary paths read +130.7, +98.3 and +41.4
       ps of hold at FF on the joined nets.
     - flat-timing on the touch-up copy of top_eco_1, where fast hold went from -12.6 ps to +3.7 ps (func) and
       +9.3 ps (shift) (runs/top_eco_2.rst)
   * - T13
     - CI printed "9 passed, 0 failed" and exited 1, because its verdict still counted eight steps after the 900 MHz
       step was added.
     - low
     - The expected count is taken from the step calls in .ci/run itself.
     - the verdict seen to exit 1 with 8 of 9 steps passed and 0 with 9 of 9
   * - T14
     - 332 bank input pins read over 320 ps of slew at SS on the top (690.6 ps at ``u_bank3/leg_data[62]``), and
       neither the top's repairs nor sign-off saw them, because the bank's views give their input pins no slew
       limit. Small placement buffers drove up to 370 um of wire to several banks. The bank's own sign-off assumes
       a BUFx2 at each port.
     - high
     - The top's touch-up reads copies of the views with the library's 320 ps on every input, so its slew repair
       takes those nets. check-targets measures every bank input pin, and flat timing judges slew on the joined
       nets. The views themselves should carry the limit when the top is next built from its floorplan, so that
       sign-off judges it too. Superseded by T17, whose views carry the port limits in place of these copies.
     - check-targets fails on the touch-up without it (332 pins) (runs/top_eco_2.rst)
   * - T15
     - The touch-up's setup repair stopped with EST-0104 (inconsistent parasitics state) after the clock trim had
       swapped masters in the database.
     - low
     - The parasitics are estimated and the extraction read again after the trim, as after every other edit there.
     - runs/top_eco_2.rst
   * - T16
     - Flat timing in shift mode held scan_en at 1 on the port, which also holds the clock gates' SE pins, and
       OpenSTA then passes no clock edge through a gate. Thousands of registers behind gates were untimed there.
     - medium
     - In shift mode flat timing holds the case on the flops' SE pins and leaves the gates free.
     - flat-timing (runs/top_eco_2.rst)
   * - T17
     - Flat timing on the top that gave SIGNOFF PASS at ``119bcbc`` read 133 pins over their slew limit at SS. 123 are
       the first top cell on a net that a bank output drives, where the bank's buffer, sized in its own sign-off for the
       5 fF of its output budget, drove 60 to 75 um of top wire (up to 668.6 ps). The other ten sit just inside bank
       inputs whose pins the touch-up held under 320 ps, which left no room for the bank's own wire. The views carried
       neither budget, so the top's repairs and sign-off could not keep to them.
     - high
     - Every view now carries its port limits. An output's maximum capacitance is its own capacitance in the
       model (the bank's wire behind the pin) and the 5 fF budget, and an input's maximum transition is the largest
       slew at the pin at which every cell behind it stays within 320 ps on the bank's extracted wire. The resizer
       counts only the load behind a driver against the limit, so the top puts a buffer in front of each bank output
       pin after global placement. The touch-up's edited copies of the views go.
     - ``make port-limits-case``, and the top rebuilt on such views to global route, with no capacitance or slew
       miss at placement (runs/top_rebuild_1.rst). Its detailed route and sign-off have not been run
   * - T18
     - The mutants check passed with sign-off's default draw on both levels, but another draw (``--seed 2``) caught
       24 of 30 on each, under the 85% bar. The survivors sat in states that the tests seldom reached: the high
       entries and release order of the pending-spread table, the age stamps past 512, report queues filled to all
       eight entries, SRAM row bits and exe_data bits that never toggled.
     - medium
     - The bench fills the pending table of every bank and releases every entry ahead of every other, runs the age
       stamps over two wraps, fills each report queue from every start entry, and toggles every row and report bit.
       Where the specification leaves the order of a report and an order taken at the same edge free, the model now
       takes the report first, as the design does, so a design that chose the other order would fail the bench.
     - mutants with the default draw and with ``--seed 2`` and ``--seed 3`` on both levels at the bench of
       ``7177a7f`` (bank 29, 30 and 28 of 30, top 28, 30 and 29 of 30, control 18 to 20 of 20)
   * - T19
     - The top waited for the bank's whole build, because every top stage keyed on the views that the bank's
       build writes last. A rebuild from an empty build folder therefore took the bank's flow and ECO round and then
       the top's flow one after the other, and twice the build folder was lost before the top had reached its
       sign-off.
     - medium
     - The top is built on the bank's released views in ``views/ptr_bank``, committed with a generator line in each
       Liberty view (``views/README.md`` names the generator of the LEF), and ``make signoff`` runs the bank's lane and
       the top's lane side by side. Only the touch-up, which writes the top's GDS, waits for the bank's layout.
       Sign-off's rebuilt check on the bank holds the release to the views just built, and the touch-up runs it first,
       because sign-off times the top on the built views.
     - sign-off's rebuilt check on the bank, seen to fail while the release was missing, and on the bank's
       rebuild in its run record
   * - T20
     - Read from a clean checkout, the interface leaves free the order of a report and an order leg on one slot that
       are taken within 3 cycles of each other, but the testbench's model applies them in acceptance order with the
       report first at a shared edge. A design that chose the other order inside that window would fail the bench,
       and a checker written from the interface would accept results that the bench rejects.
     - medium
     - None yet. The model would have to carry both outcomes through the window. The weakness is listed in the
       README.
     - none
   * - T21
     - The requirements give the IR limit at SS, 0.63 V, but sign-off judged static IR at the typical corner, its
       default, so the drops in the run records were at 0.7 V.
     - medium
     - Every sign-off configuration sets ``[power] corner = "SS"``. The bank meets its 0.3% there (0.24% on VDD,
       0.26% on VSS), and the routed top meets its 2.2% (2.09% on VDD, 1.80% on VSS).
     - sign-off's power and ir checks at SS on both levels (run records "Make signoff 1" and "Make signoff 2")
   * - T22
     - Read from a clean checkout, the plan and the integration notes quoted the bank's insertion at its port
       registers from a superseded run (174.0 to 189.7 ps, mean 182.2 ps), which check-targets rejects against the
       top flow's settings, and the bank's sign-off configuration gave boundary wires of 160 and 260 um where the
       plan derives 213 and 313 um. A figure also cited a run record that does not print it.
     - low
     - Each figure is quoted from the record that prints it (174.1 to 189.7 ps, mean 182.3 ps, from "Bank rebuild 3"),
       and the configuration's comment follows the plan.
     - reading of the documents against the run records
   * - T23
     - The top's ECO round, rebuilt from an empty build folder, stopped its detailed route on a pin with no access
       point, and the retry, which started from the first attempt's wires, ended its 64 iterations with 855 markers
       (clock nets against the rails at the west end of the spine). The stage wrote its database all the same, and
       the touch-up started from it.
     - high
     - The ECO route reads the marker report after each attempt, routes the signal nets at the markers again, and
       fails the stage on markers left after five attempts.
     - runs/signoff_run_1.rst. Run once on the round's database, where the first iteration still read 2,640
       markers, so the cause is left to T24
   * - T24
     - On the routed top, one net of the ``clk_tap0_registers`` tree adds 34 ps of wire at a slew of 103 ps at FF,
       so the ingress registers of the order lanes are clocked 81 ps after the mean arrival that the order inputs'
       delays refer to. Their hold paths need about 200 hold buffers, which crowd the gated clocks at the west end
       of the spine.
     - high
     - The register taps are split by bisection into binary trees of placed buffers, at most 160 registers a tap,
       so that no upper net drives more than two loads. The tree stage estimates clock wires at the 48.8 ohm/um that
       extraction gave for the routed clock nets (the common setting's M5 value, 19 ohm/um, put the west-end leaves
       40 ps early on the estimate), and its hold repair uses the LVT delay cells (3,273 cells where BUFx2 alone
       took 5,896, 1,698 of those in the west 25 um).
     - runs/signoff_run_1.rst; runs/signoff_run_2.rst (global route: no overflow, setup and hold met with their
       margins on the estimate, top registers 154.0 to 200.9 ps after the mean bank clock pin; the ECO round then
       changed 50 cells where "Make signoff 1" changed 226). On the extraction the top registers lie 131.9 to
       179.3 ps after the mean bank clock pin: the estimate of 48.8 ohm/um, an average that includes the
       leaves' M2 and M3 wire, reads the register trees slower against the bank tree than extraction does, and
       the skew to the bank port registers is left to the ECO's clock trim
   * - T25
     - The ECO route of the rebuilt top, with 50 cells changed and 98 nets rerouted, read 1,702 markers after its
       first iteration and 1,015 after its second, mostly metal spacing on M1 and M2, then stopped on a pin without
       access point; its retry read 2,752. The bank's round 4 of the 900 MHz rounds, which rerouted no net, read 173
       spacing markers on M1 and M2 for three iterations. A router session on the routed top with nothing changed
       and the clock nets' non-default rules (double spacing, 338 nets from the tree builder) cleared read none, so
       the markers of T23 and these come from the rules being applied again to wires that the first route had
       built, not from the crowding that T23 suspected.
     - high
     - Every ECO route (the top's round and touch-up, and the 900 MHz rounds) clears the non-default rules before
       it routes. Sign-off holds every net to the technology's spacing.
     - runs/signoff_run_2.rst
   * - T26
     - On the rebuilt top, check-targets finds the top registers up to 49.5 ps from the bank port registers, against
       the plan's 30 ps. Extraction puts the top registers 131.9 to 179.3 ps after the mean bank clock pin, while the
       tree stage's estimate (clock wires at 48.8 ohm/um) had them 154.0 to 200.9 ps after it and balanced them to
       182 ps. The touch-up's threshold trim only makes branches faster, and the ECO's delay trim on the extraction
       delayed all 608 leaves with 1,058 buffers, whose route kept 320 markers.
     - high
     - Before the flow's global route the top routes once on its own, aligns the taps again on that route's
       estimate (``flow/ptr_top/global_route.tcl``) and legalizes the new delay buffers. A trial on the released bank
       views moved the top registers from 152.1 to 191.6 ps after the mean bank clock pin to 172.2 to 195.3 ps
       (crossing skew 15.3 ps) and then stopped in repair_design (EST-0104). With a placement estimate after the
       edits, a second trial ran the whole stage: top registers 171.2 to 198.9 ps after the mean bank clock pin,
       crossing skew 15.1 ps, on the route's estimate. To be confirmed by a whole top build and check-targets on its
       extraction.
     - runs/signoff_run_2.rst; runs/layout_repairs_2.rst
   * - T27
     - Flat timing of the rebuilt top finds 24 pins over their slew limit at SS (up to 393.5 ps) and 8 at FF, on the
       banks' maintenance response outputs (``maint_resp_data``). In the bank's final database the BUFx2 output
       buffers of these ports stand 130 to 145 um from their pins on the south edge, so each drives the whole wire
       across the bank. Sign-off of the top alone, on the bank's views, and check-targets' slew at the bank inputs
       see none.
     - medium
     - Before its resizer the bank's placement moves every output port buffer to the core row at its pin
       (``flow/ptr_bank/output_buffers.tcl``), so the resizer repairs the wire in front of it inside the bank. To
       be confirmed by flat timing on the next top.
     - runs/signoff_run_2.rst
   * - T28
     - The bank's detailed route on the RTL of 509b848 did not converge: 227 violations after eleven iterations, where
       the bank before that RTL reached none in eight, all in one area of 20 by 20 um west of sub-bank 1's limit
       SRAM. There some 280 OA33 and AO33 cells of the pending table's one-hot read multiplexers, nine pins in ten
       sites each, stood side by side on select nets of 20 to 30 loads, and the global route's own iterations had
       overflowed there first.
     - high
     - From its detailed placement on, the bank keeps two free sites on each side of every combinational cell with
       six inputs or more (``flow/common/pin_dense_padding.tcl``, 679 cells). With one site the global route's
       iteration 5 report still named 229 congested cells there and the detailed route's first three iterations
       improved little; with two, 6, and the detailed route converged in 19 iterations (4 h 12 min). The last
       violations still lay in that area, where the 12 root nets of the pending records' gated clocks, each with the
       tree's double-spacing rule, run side by side. Before its global route the bank takes that rule off the 144
       nets of the trees behind the 74 clock gates and keeps it on the 6 of the clock port's tree
       (``flow/common/gated_clock_ndr.tcl``); a trial route of the same tree database so converged in 14 iterations
       (79 min), and a bank built so in 14 iterations (79 min) as well.
     - runs/layout_repairs_2.rst, runs/layout_repairs_3.rst, runs/layout_repairs_4.rst
   * - T29
     - A trial detailed route of the top's global route on the released bank views, with the RTL of 509b848 and
       75d4f26, left 31,674, 12,244, 9,746 and 2,563 violations after iterations 0 to 3, where the top before that
       RTL had 24,187, 7,754, 6,402 and 531 and converged in eight. Of the 12,244, 8,347 lay in 50 by 50 um at the
       center of the spine, mostly end-of-line spacing and shorts on M2 to M4 on buffer nets of 30 to 55 loads. About 10,000 cells
       filled 44% of that area: 1,971 AO32x1, 358 AO221, 299 OR5 and 778 AND3 of the store and ingress entries'
       multiplexers beside 572 scan flops of the join's store (238), the ingress entries (155) and the AXI read data
       (32), with 899 placement buffers and 292 hold buffers. The 288 nets behind the top's clock gates carried the
       tree's double-spacing rule through the same area.
     - high
     - As in the bank (T28), from its detailed placement on the top keeps two free sites on each side of every
       combinational cell with five inputs or more (3,408 cells of 14 masters), and before its first global route
       takes the double-spacing rule off the 288 nets behind clock gates and keeps it on the 60 of the port's tree. A
       trial global route so had no overflow, met setup on its estimate with the 30 ps margin, and added 136 hold
       buffers; crossing skew 16.5 ps. A top built so on the released bank views routed in 14 iterations (1 h 17
       min, 28,619 violations after iteration 0 and none after iteration 13).
     - runs/layout_repairs_2.rst, runs/layout_repairs_4.rst
   * - T30
     - The bank's ECO round ended with a threshold swap pass that read +4.36 ps on its own figures where the final
       report read -7.93 ps on the same endpoint. The ``vt_swap`` sequence of the repair also swapped pins, on 9 to
       19 instances a pass, which the swap list, carrying masters only, never gave to the routed database, and it
       estimated the nets of each swapped cell from placement. The endpoint's path was SLVT already up to its
       capture flop, an LVT SDFHx1 (36.6 ps of setup time on the database before the round). After the reroute, 10
       pins of one net of 54 loads were over the slew limit at FF, where the wire alone takes 145 ps.
     - medium
     - The swap pass leaves out pin swaps, cloning and buffering, reads the extraction again after each pass and
       repeats while it finds a miss and still swaps; the LVT drivers of pins over the slew limit go to SLVT; capture
       flops short of the swap margin go to SLVT where their hold at FF keeps 10 ps, by the 900 MHz rounds' own
       choice of capture flops. Setup went from -7.93 ps to -0.36 ps in sign-off. The slew misses were mended by
       splitting the net before the round's route (T31).
     - runs/layout_repairs_4.rst, runs/layout_repairs_5.rst
   * - T31
     - The bank's ECO round of fb08829 ended at -0.36 ps of setup on a read path from sub-bank 1's position RAM, with
       10 pins over the slew limit at FF on one net of 54 loads. The SRAM clock buffer, fed beside the buffers one
       level above the register leaves so that the SRAM would be clocked a stage early, took as long as the two
       stages beside it with the SRAM's clock pins on it: the RAM's clock pin was reached at 237.6 ps at SS and the
       capture flop's at 221.6 ps, and the read paths held 243 of the 400 worst setup endpoints. The round's slew
       repair, on its own estimate of the wire, had left the net at 318.8 ps at FF before the reroute.
     - medium
     - The round feeds each SRAM clock buffer one level higher before its repair, splits nets within 10% of the slew
       limit, and repairs setup to 30 ps. So built, the bank passed setup (+10.05 ps) and slew in sign-off, but its
       hold repair, working on estimates, twice left 12 to 13 shift paths below the re-fed clock net at -5.0 to -5.5
       ps at FF after the reroute. A hold touch-up on the routed bank's own extraction (``make bank-hold``) puts a
       delay buffer ahead of each register data pin with less than 5 ps of hold (218 pins), and routes only the
       touched nets. The bank so built gives SIGNOFF PASS: setup +9.20 ps at SS, hold +4.48 ps at FF, no pin over
       the slew limit (estimates, the SRAM views being typical only). The SRAM feed made the register tree's upper
       nets slower, and the bank's insertion at its port registers rose from 174.1 to 189.7 ps to 209.0 to 226.1
       ps, which the top's tree and touch-up now take.
     - runs/layout_repairs_6.rst
