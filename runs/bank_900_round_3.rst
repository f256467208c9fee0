Bank 900 MHz, ECO round 3 (not kept)
====================================

Run: a third round on the database of round 2 (bank_900_round_2), by the same steps with a second level of
read-data repeaters. It came out 21 ps worse than its start, so round 2 stays the last round and its database is
the one in ``build/ptr_bank_900/final.*``. The round's choose script and make target were taken out again.

What it did
-----------

- The capture-flop step swapped 3 of 5 LVT registers still under the margin. ``read_rest[44]`` and
  ``read_rest[8]`` stayed LVT with 6.9 and 8.5 ps of hold at FF.
- Sizing on the round 2 extraction took setup from -2.3 to -0.2 ps with 56 changes.
- Every net under the margin and over 50 um that a register file or a round 2 repeater drives got a repeater: six
  first halves and four second halves (10 nets).

Detailed routing of 23 nets converged to no violations in 22 minutes. On the new extraction the repeaters of the
worst bit stood in series, and the three of them with the first gate took 107 ps from the register-file pin::

     1    8.9   10.7  239.8  462.2 v ...g_pair[0].g_half[0].u_macro/rdata_out[44] (fakeregfile_128x64)
     1    6.8   15.9   24.8  487.0 v read_data_repeater_34/Y (BUFx6f_ASAP7_75t_SL)
     1    8.2   18.2   25.2  512.2 v read_data_repeater_16/Y (BUFx6f_ASAP7_75t_SL)
     1    8.2   18.7   29.6  541.8 v read_data_repeater_37/Y (BUFx6f_ASAP7_75t_SL)
     2    1.9   12.6   27.6  569.4 v _55596_/Y (AND2x4_ASAP7_75t_SL)

Each repeater costs about 25 ps, and a segment of 30 to 60 um carries less wire delay than that, so the second
level lost what it was meant to win. The same nets also feed the forwarding loop, whose ``execute_position``
endpoints failed too::

    worst slack max -25.30
    tns max -493.97
    [INFO RSZ-0051] Resized 62 instances: 5 up, 0 up match, 0 down, 57 VT
    worst slack max -25.46

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 2
     - Round 3
   * - Setup, func SS (own session on the extraction)
     - -4.5
     - -25.5 (TNS -475)
   * - Cells touched in the round
     - 175 (0.48%)
     - 121 (0.33%)
   * - SLVT share
     - 12.20%
     - 12.49%

The round check passed. Sign-off was not run on this database.

What follows
------------

The paths left after round 2 end at ``u_maint.read_rest[34]`` and ``[36]``, 4.5 ps short. Sizing and threshold
swaps have nothing left on them, and a repeater on a segment under about 60 um costs more than it saves. What
remains is the buffer chain that every one of these paths crosses near the read mux (``rebuffer14168``,
``place8595``, ``place8593``, 76 ps together), a move of the read mux's first gates towards the register-file
pins, and the hold side of ``read_rest[34]``, whose swap to SLVT stays blocked at 4.8 ps of hold.
