First synthesis and the number of noise groups
==============================================

The first synthesis of the full RTL (commit c559263, ``make synth``) mapped
the partition to 71,777 cells and the top to 19,239, against the
specification's estimates of about 26,000 and 12,000.

::

    level echo_channel    cells 71777  logic_cells 64376  flops 7362  macros 8
    level echo_tracker    cells 19239  logic_cells 14366  flops 4817  macros 6

The partition's cells are mostly arithmetic. Every operation of a bin has its
own multiplier, as the plan asks, which makes about 35 products per bin: the
complex echo multiply, ``conj(ref) e``, the three powers, ``a * p11'``, the two
Newton multiplies, the two gains, the four state corrections, the three
covariance corrections, NIS and the group process noise. The top's cells are
mostly the six channel statistics units (about 2,100 generic cells each) and
the 24 pipeline stages.

We set ``NOISE_GROUPS`` to 16, the end of its range nearest the estimate. The
difference is small (16 fewer 16-bit scales and their read and write
multiplexers), so the partition stays well above the estimate. The measured
figure is reported as it is, and the design is not padded or cut.

After the adder change (``adders.rst``) and the deeper staging of the update,
synthesis at commit f3297e9 gave 62,113 cells (54,352 logic, 7,722 flops,
91.1% RVT).

The locked limits state ``cells = 52000`` for the partition and ``24000`` for
the top, twice the specification's estimates. The lock is kept unchanged, and
the difference is listed in ``signoff/pending``.

With ABC's delay script (``runs/channel_place.rst``, place-3) the partition
maps to 75,344 cells (67,856 logic, 7,449 flops, 87.0% RVT, no SLVT).

With the state word holding ``h'`` (commit 7096248) the partition maps to
75,281 cells (67,825 logic, 7,417 flops, 86.3% RVT), and the top, with
``sym_start`` in the output stages' reset registers (commit bf7b63c), to
20,563 cells (15,690 logic, 4,817 flops, 78.0% RVT).

ABC reports a mapped delay of 1,194 ps for the partition, in its own model
without wires. We tried giving each ``&nf`` of the delay script a target of
850 ps (``-D``, which yosys does not put into a script file itself), so that
paths below the slowest one are not relaxed up to it. The netlist came out
identical, bit for bit, so ``&nf`` ignores a target below the best delay it
can reach, and the change was not kept.
