Flat timing of the die
======================

``make flat-timing`` writes each level's netlist from the databases of
``FLAT_STAGE`` and times the whole die in OpenSTA (``scripts/flat_timing.tcl``):
the top's netlist with all six partitions' netlists in place of their timing
models, at SS and FF, in each mode, with sign-off's case analysis on the test
controls and the partition's SRAM derate. It reads SPEF where the stage wrote
it and then propagates the clocks. It fails on any negative setup or hold
slack, and when a netlist can't be read (seen with a missing top netlist).

First run, on the placed databases of place-7 and top-place-7 (commit
92a733e), with no parasitics and ideal clocks, since neither level has a
clock tree or wires yet::

    flat timing of echo_tracker, mode func, parasitics none, ideal wires, ideal clocks
    corner paths                          setup ps    hold ps
    slow   all                                83.0       17.6
    slow   top to partition pins             885.8       37.4
    slow   partition pins to top             534.4       91.1
    fast   all                               428.2       -6.0
    fast   top to partition pins            1003.5       10.5
    fast   partition pins to top             693.7       39.4
    FAIL fast hold all -6.0 ps

    flat timing of echo_tracker, mode shift, parasitics none, ideal wires, ideal clocks
    slow   all                              5562.7       24.6
    fast   all                              5779.9       11.2
    PASS

The hold misses lie inside the partitions (for example
``u_channel0/u_predict.word_c3[50]`` to the variance product's first stage),
where no hold repair has run before the clock tree. The paths across the
partition boundary keep at least 10.5 ps of hold and 534 ps of setup. These
figures have no wires and no clock tree, so they show only that the script
runs end to end and where the boundary paths lie. A run on final databases
of both levels made by the committed scripts has not been made.

Trial with parasitics
---------------------

A second run read the routed partition of r2 (``6_final`` with its SPEF) and
the top of the trial top-route-1 (``6_eco`` with its SPEF), linked under one
stage name in a scratch build folder, ``make flat-timing FLAT_STAGE=6_eco``.
The top of that trial was not made by the committed scripts. Mode func::

    flat timing of echo_tracker, mode func, parasitics extracted, propagated clocks
    corner paths                          setup ps    hold ps
    slow   all                              -341.9     -778.9
    slow   top to partition pins             721.9     -618.7
    slow   partition pins to top            -336.6      -42.8
    fast   all                                78.9     -426.0
    fast   top to partition pins             907.5     -329.8
    fast   partition pins to top             236.1      -38.9

Mode shift misses hold by 605.5 ps at SS and 338.1 ps at FF in the same way.
The worst paths start or end at the top's ports, for example at FF::

    scan_in[2] input external delay 0.0 ps, arrival at u_channel0/u_noise.scale[96]/SI 92.8 ps
    u_channel0/u_noise.scale[96]/CLK clock arrival 407.9 ps               hold -329.8 ps

The external delays count from the ideal clock edge here, while the registers
see the propagated tree, so these figures say more about how the script sets
the port budgets than about the die. The script needs the port budgets that
sign-off uses after the tree (at the registers' mean arrival) before its
figures can be judged. The paths inside the partitions and between the top's
and the partitions' registers have not been read yet.
