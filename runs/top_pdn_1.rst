Top power grid, first run (stopped)
===================================

Run: ``make top-floorplan`` at 4 threads, flow files before commit ``121f009``. The power grid step ran for 39
minutes and reached 34.7 GB before it was stopped, with the machine down to 3 GB free::

    [INFO PDN-0001] Inserting grid: top
    Command terminated by signal 15
    Elapsed time: 39:14.99[h:]min:sec. ... Peak memory: 34680492KB.

Cause: the hook script called ``pdngen`` a second time after the flow's own call, and full via arrays were
requested between the wide M8 and M9 straps.

Fix: one ``pdngen`` call, via arrays on the upper layers capped at 4 x 4, and M6, M7, M8 and M9 pitches of 10.8,
21.6, 8 and 8 um. The step then took 2 s and 0.6 GB. The core was also inset by two rows at the north and south die
edges, because ``check_power_grid`` found the outermost rails unconnected.
