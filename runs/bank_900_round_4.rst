Bank 900 MHz, ECO round 4
=========================

Run: ``make bank900-round4`` at 8 threads on the database of round 2 (bank_900_round_2), which missed setup by 4.5
ps on two endpoints. Round 3 (bank_900_round_3) is left out, so this round starts from the same database as round 3
did. The round did not finish. Its detailed route was killed twice for lack of memory, so the databases, the
sign-off and the views in ``build/ptr_bank_900`` are still those of round 2.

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

The apply session rerouted ``net8590`` alone, but the detailed router still works over the whole die in every
iteration, about 8.5 minutes each at 8 threads on the loaded machine. Both attempts stayed at 173 violations
(metal spacing, 58 on M1, 114 on M2, 1 on M3) after the first iterations, as round 2 did before it converged, and
both were ended by the kernel, while the top's touch-up and sign-off ran beside them::

    Out of memory: Killed process 13565 (openroad.bin) total-vm:19548224kB, anon-rss:18577868kB
    Out of memory: Killed process 17986 (openroad.bin) total-vm:18979024kB, anon-rss:17998712kB

The first was killed at the start of the third iteration and the second during its second. No further attempt
was started, because the route needs 18 to 19 GB for 25 to 40 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 2
     - Round 4 (estimate, not routed)
   * - Setup, func SS
     - -4.5 (sign-off, 2 of 9,910 endpoints)
     - +0.5 (own session, TNS 0)
   * - Hold, FF
     - +9.4 (sign-off)
     - +9.4 (own session)
   * - Cells touched in the round
     - 175 (0.48%)
     - 4 (0.01%: 3 threshold swaps, 1 buffer removed), before the touch-up
   * - SLVT share
     - 12.20%
     - 12.21% (5,022 of 41,135), before the touch-up

Not run: the touch-up and its extraction, the threshold-swap apply, the final report and GDS, the round check, the
sign-off runs (timing alone, whole and ``--record``), and ``make bank900-views``. ``runs/signoff.csv`` has no
``ptr_bank_eco`` rows yet.

What follows
------------

- ``BANK900_LAST`` stays 2 until round 4 is routed, so ``make bank900`` and ``make bank900-views`` still give round
  2. ``make bank900-round4`` runs the route onward, since its choose stage is done and keyed. It must be started
  with at least 20 GB free and no other large session on the machine.
- Judge the round on the extraction after the reroute. With 0.5 ps estimated on ``read_rest[2]``, a reroute that
  comes out 1 ps worse leaves the round short again.
- If it does, the same chain offers no further removal, and every cell on ``read_rest[2]`` is SLVT. The next step
  is then a move of the read mux's first gate (``_55596_``, about 60 um from its repeater) towards the
  register-file pin, since every path of this group crosses it. ``read_rest[8]`` (LVT, +3.3 ps) would come next,
  through a hold buffer, because as SLVT it keeps only 8.5 ps of hold.
