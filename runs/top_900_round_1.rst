Top 900 MHz, ECO round 1
========================

Run: ``make top900-round1`` and ``make top900`` at 7 threads, at ``91da29e``, on the 870 MHz top that gave SIGNOFF
PASS at ``119bcbc`` (touch-up B of top_eco_2) with the bank's 900 MHz views of round 4.

Start
-----

Timed at 900 MHz on its own extraction, the 870 MHz top misses setup by 0.09 ps at SS. An earlier touch-up, before
the clock trim, read -6.9 ps on five order inputs and one bank output to a clock gate enable. The trim drew the leaves
of those ingress registers in, and the threshold swaps that followed it left the order inputs with margin. Hold at FF
is +0.36 ps, the 870 MHz figure, since the 900 MHz constraints keep the hold uncertainty of 8 ps::

    worst slack max -0.09
    worst slack min 20.08
    [INFO FLW-0981] start, fast func: setup 141.58 ps, TNS 0.00 ps, 0 endpoints failing, 0 under 15 ps, hold 0.36 ps
    [INFO FLW-0982] 6791 cells have less than 20 ps of hold slack in func mode.
    [INFO FLW-0982] 6107 cells have less than 20 ps of hold slack in shift mode.

Choice
------

The choice holds every register, clock cell, hold delay cell and cell with under 20 ps of hold at FF in either mode
(9,610 cells), and repairs setup at SS with a 15 ps margin by threshold swaps, then sizing. A delay cell still on a
short path gets its lighter or SLVT choices. Sessions at FF in each mode keep a change only where every hold path
through the cell keeps 10 ps, or no less than before::

    [INFO FLW-0989] Chose 59 repairs and 1 delay cells with choices.
    [INFO FLW-0985] Kept 60 of 60 changed cells in func mode.
    [INFO FLW-0985] Kept 60 of 60 changed cells in shift mode.
    [INFO FLW-0981] with the changes, slow func: setup 15.16 ps, TNS 0.00 ps, 0 endpoints failing, 0 under 15 ps, hold 20.08 ps

The 60 changes are 59 threshold swaps to SLVT (gates of the order-input decode, the hold buffer ``hold10532`` and
placement buffers on the same paths) and one resize.

Route and touch-up
------------------

Only two nets lost their wires, but the router works over the whole die. It held 301 violations for three iterations
and then cleared them, as the bank's rounds did. On the new extraction the touch-up found nothing under its 5 ps
margin::

    worst slack max 13.36
    worst slack min 20.03
    [INFO FLW-0990] Chose 0 threshold swaps.

The round check::

    eco round: resized        1 cells
    eco round: vt_swapped    59 cells
    eco round: touched 60 cells, 0.17% of the 35860 synthesized cells (limit 3.0%)
    eco round: SLVT 2278 of 43909 cells before (5.19%), 2338 of 43909 after (5.32%, limit 28.0%)
    eco round: 8 macros compared
    eco round: 184962 supply shapes before, 184962 after
    eco round check: PASS

Sign-off
--------

``make top900`` copied the round to ``build/ptr_top_900/final.*`` and its input to ``final_start.odb``. A whole run of
the 900 MHz configuration, ``signoff run signoff/ptr_top_eco.toml -j 14 --record``, on it, with the bank's 900 MHz
sign-off run beside it for ``levels``::

    figures: ... power_mw=217.12 period_ns=1.1111 setup_slack_ns=0.013362 hold_slack_ns=0.000327 timed_endpoints=27392
    SIGNOFF PASS ptr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` holds logic, ports, pins, pin order, outline and clock tree against the 870 MHz top, and ``equiv`` and
``rtl`` prove the round equal to the frozen RTL. The figures are in ``runs/signoff.csv`` under ``ptr_top_eco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 870 MHz top at 900 MHz
     - Round 1
   * - Setup, func SS
     - -0.09 (flow session)
     - +13.4 (sign-off)
   * - Hold, FF
     - +0.36
     - +0.33 (sign-off)
   * - Cells touched
     -
     - 60 (0.17%)
   * - SLVT share
     - 5.19%
     - 5.32%

Not run at 900 MHz: flat timing, check-targets, scan shift and the hand-off views of the top. Flat timing fails at
870 MHz on the same database (slew at the bank outputs, hold at two order inputs, run record "Top ECO 2"), and nothing
in this round changes those nets, so the 900 MHz revision is not closed either. Hold at FF stays as thin as at
870 MHz.
