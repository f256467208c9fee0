Bank 900 MHz, ECO round 4
=========================

Run: ``make bank900-round4`` at 8 threads on the database of round 2 (bank_900_round_2), which missed setup by 4.5
ps on two endpoints. Round 3 (bank_900_round_3) is left out, so this round starts from the same database as round 3
did. Its first two routes were killed for lack of memory. The third ran with the machine's other routing job
alone beside it and finished. ``BANK900_LAST`` is now 4, so ``make bank900`` and ``make bank900-views`` give this
round.

Cause
-----

Both endpoints left after round 2, ``u_maint.read_rest[34]`` and ``[36]``, are read from the register file of the
far pair of sub-bank 1 through the same read mux and the same buffer chain near it. Every cell on both paths is
SLVT, except the capture register of ``read_rest[34]``, which stayed LVT in round 2 with 4.8 ps of hold at FF. The
paths part after ``place8595``. The one to ``read_rest[36]`` then crosses one more buffer, ``place8593``, whose
three loads sit within 1.5 um of its input pin::

     3    9.60   20.75   26.60 1079.51 v rebuffer14168/Y (BUFx6f_ASAP7_75t_SL)
     6   10.34   15.65   20.70 1102.88 v place8595/Y (BUFx12f_ASAP7_75t_SL)
                 20.93    4.90 1107.79 v place8593/A (BUFx6f_ASAP7_75t_SL)
     3    2.28    9.49   19.24 1127.03 v place8593/Y (BUFx6f_ASAP7_75t_SL)
                  9.50    0.12 1127.15 v _60178_/A (OR3x1_ASAP7_75t_SL)

The other two buffers of the chain drive 25 um of wire each, so removing them would hand that wire to a weaker
gate (``_59313_``, an OA211x2, the largest OA211 of the library) or to a smaller buffer.

Fix
---

- ``capture_flops.tcl`` runs again on round 2's extraction. Of the five LVT registers under the 15 ps margin, three
  go to SLVT (``read_rest[34]`` and ``execute_position[74]`` and ``[98]`` of sub-bank 1). On this database
  ``read_rest[34]`` keeps more than 10 ps of hold as SLVT. ``read_rest[8]`` and ``[44]`` stay LVT with 8.5 and 6.9
  ps.
- ``round_4.tcl`` applies those swaps on round 2's extraction and lists every buffer on a path still short of
  setup whose loads (three at most) lie within 3 um of its input pin, with 30 ps of hold slack or more at its
  output. Only ``place8593`` qualifies (setup -2.3 ps, hold +173.9 ps). Paths with slack left are not served,
  because each removal reroutes a net that other paths share. A trial with every path under the 15 ps margin listed
  ten buffers, one of them on ``_59313_``'s own net.
- ``remove_buffers.tcl``, the hand edit of the apply session, joins the buffer's loads to its input net, deletes the
  buffer and its output net, and takes the wires off the input net (``net8590``), the only net routed again.

The choose session put the round at::

    worst slack max -2.29
    [INFO FLW-0986] place8593 (BUFx6f_ASAP7_75t_SL, 3 loads) goes, setup -2.3 ps, hold 173.9 ps.
    worst slack min 9.44

with ``read_rest[34]`` at +3.5 ps. Removing ``place8593`` was expected to give ``read_rest[36]`` about 15 ps
(its 19.2 ps, less a slower input slew at ``_60178_``) and to cost the paths through ``place8595`` well under 1 ps,
since the three load pins replace the buffer's own input pin on that net.

Estimate before routing
-----------------------

Because the route did not finish, the round was also timed in a session of its own on round 2's extraction, with
the three swaps applied, the buffer removed, and ``net8590`` annotated with its old routed network, in which the
three loads take the node of the removed input pin (two of them through 20 ohm). It puts the round at a positive but thin slack::

    worst slack max 0.50
    tns max 0.00
    u_maint.read_rest[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1278.47 1277.97    0.50 (MET)
    u_maint.read_rest[59]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1277.02 1275.12    1.90 (MET)
    u_maint.read_rest[34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1276.03 1273.42    2.62 (MET)
    u_maint.read_rest[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1279.15 1275.90    3.26 (MET)

``read_rest[36]`` comes out at +13.2 ps. The paths through ``_60229_`` (``read_rest[2]`` and ``[34]``) lose 0.9
ps on ``net8590``, and ``read_rest[2]``, which was at +1.4 ps, becomes the worst endpoint. Its
cells are all SLVT, so the touch-up cannot take back a loss on it. Hold at FF stays at +9.44 ps.

Route
-----

The apply session reroutes ``net8590`` alone, but the detailed router works over the whole die in every iteration.
The first two attempts were ended by the kernel while the top's touch-up and sign-off ran beside them::

    Out of memory: Killed process 13565 (openroad.bin) total-vm:19548224kB, anon-rss:18577868kB
    Out of memory: Killed process 17986 (openroad.bin) total-vm:18979024kB, anon-rss:17998712kB

The third, beside the top's ECO route only, held 173 violations (metal spacing on M1 and M2) for three iterations
and then cleared them, as round 2 had done::

    Number of violations: 173, 173, 173, 1, 0
    [INFO DRT-0267] cpu time = 02:27:36, elapsed time = 00:23:13, memory = 15768.21 (MB), peak = 17859.70 (MB)

The touch-up on the new extraction chose no threshold swap, because nothing was short of its 5 ps margin after
the first repair pass::

    u_maint.read_rest[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1278.37 1277.86    0.51 (MET)
    u_maint.read_rest[59]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1276.92 1275.07    1.85 (MET)
    u_maint.read_rest[34]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1275.93 1273.31    2.62 (MET)
    [INFO FLW-0971] Chose 0 threshold swaps.

The round check passed::

    eco round: touched 4 cells, 0.01% of the 36198 synthesized cells (limit 3.0%)
    eco round: SLVT 5020 of 41136 cells before (12.20%), 5022 of 41135 after (12.21%, limit 28.0%)
    eco round: 10 macros compared
    eco round: 68203 supply shapes before, 68203 after
    eco round check: PASS

Sign-off
--------

A whole run, ``signoff run signoff/ptr_bank_eco.toml -j 8 --record``, on ``build/ptr_bank_900/final.*`` held to
round 4's input (round 2) by ``[frozen]``::

    figures: ... power_mw=70.735 period_ns=1.1111 setup_slack_ns=0.000507 hold_slack_ns=0.009649 timed_endpoints=20040
    SIGNOFF PASS ptr_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first whole run failed only ``slack`` and ``record``, because the two pending rows of the 900 MHz bank had
nothing left under them. The rows were removed and the run repeated. ``equiv`` and ``rtl`` prove the round equal
to the frozen RTL, and ``frozen`` holds logic, ports, pins, pin order, outline and clock tree against round 2.
The figures are in ``runs/signoff.csv`` under ``ptr_bank_eco``. ``make bank900-views`` wrote the views of this
round for the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 2
     - Round 4
   * - Setup, func SS
     - -4.5 (sign-off, 2 of 9,910 endpoints)
     - +0.507 (sign-off)
   * - Hold, FF
     - +9.4 (sign-off)
     - +9.6 (sign-off)
   * - Cells touched in the round
     - 175 (0.48%)
     - 4 (0.01%: 3 threshold swaps, 1 buffer removed)
   * - SLVT share
     - 12.20%
     - 12.21% (5,022 of 41,135)
   * - Power, sign-off
     - not recorded
     - 70.7 mW (estimate: typical-only SRAM views)

The setup figure is thin. Flat timing read setup within about 1 ps of a block's own run before, but hold inside a
block 4 to 6 ps worse, so the top's flat run at 900 MHz is where this margin is judged next.
