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
runs end to end and where the boundary paths lie. The run on the final
databases with SPEF is part of ``make signoff`` and has not been made.
