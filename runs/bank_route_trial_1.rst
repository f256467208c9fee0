Bank routing trial
==================

Run: the flow's global and detailed routing stages on a copy of the bank's clock-tree database from run
``bank_place_1`` (RTL ``71b8c27``), at 8 threads, before routing stages existed among the project's make targets. The
aim was to learn early whether the bank routes on M1 to M5 with its macro columns and spine-edge pins.

Global routing found no overflow::

    Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2        342826  135889     39.64%   0 / 0 / 0
    M3        441124  246435     55.87%   0 / 0 / 0
    M4        347946   79037     22.72%   0 / 0 / 0
    M5        320202  127315     39.76%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 414044 um

Repair after global routing took setup from -80.7 to -10.2 ps (TNS -26.7 ps, five endpoints, the worst in the
maintenance read capture) and held hold at +10.0 ps with 220 more hold buffers.

Detailed routing converged slowly::

    Start 0th optimization iteration.  Number of violations = 16877.
    Start 3rd optimization iteration.  Number of violations = 343.
    Start 9th optimization iteration.  Number of violations = 93.
    later iterations                    Number of violations = 70, 66, 61

M3 carries most of the demand (56%), and the remaining violations sit in the strip between the west macro column and
the logic. The run was stopped in its 14th stubborn-tile iteration at 61 violations, after about two hours, so no DRC count of a finished route, GDS or
extraction exists yet. The next bank run should route from the project's own make targets, with the utilization and
keep-outs set from this trial.
