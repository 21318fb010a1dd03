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

The locked limits first stated ``cells = 52000`` for the partition and
``24000`` for the top, twice the specification's estimates, and the difference
stood in ``signoff/pending``. With the planned size corrected to these
netlists (Planned size in the plan), they state ``150000`` and ``42000``.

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

Cells by unit
-------------

``make size-breakdown LEVEL=echo_channel`` and ``make size-breakdown
LEVEL=echo_tracker`` at commit 146d660 (RTL and synthesis script as at
4f48644) split each level's synthesized netlist by unit. The script reruns
the synthesis stage with the netlist also written as JSON, stops unless the
rerun's netlist equals ``build/LEVEL/1_synth.v`` byte for byte, and then
places every cell. Registers, clock gates and SRAMs go by the RTL file of
their source line, or by instance path where a file has instances in several
units (multipliers, clock gates, synchronizers). A logic cell goes to the unit
whose registers its outputs reach, and logic that reaches only ports or
partition pins goes with the registers that feed it. The multiplies are
counted on a separate elaboration with the hierarchy kept, after coarse
synthesis without booth and alumacc. The two runs took 3 min 13 s and 30 s
of wall time, one after the other.

We split the flat netlist instead of synthesizing with the units kept as
hierarchy, because unit boundaries change the netlist. In a trial run by
hand on the top, with an early form of the script that was not kept, every
stream stage needed an inverter on each output bit, since the flip-flops have
only an inverted output and the flat netlist absorbs that inversion into the
next stage. Split this way, the figures add up to the flat run's cells,
flip-flops and clock gates exactly, which the script checks.

::

    unit           multipliers products   stage 1   stage 2  flops   in mult gates    rest   total
    u_sequencer              0        0         0         0    602         0     3    1287    1892
    u_state_bank             0        0         0         0    129         0     0    2204    2333
    u_cancel                 2        4      3587       302    453       104     0     649    4991
    u_predict                2        3      2665       421    449        99     0    1483    5018
    u_reciprocal             2        2      2747       242    264       124     0     888    4141
    u_update                14       17     24084      3531   3546       955     0    5709   36870
    u_noise                  2        2      4368       536    525       148     1    2073    7503
    u_statistics             3        6      7183       252    620       174     2    1063    9120
    u_pipeline               0        0         0         0    301         0    19     286     606
    u_control                0        0         0         0    539         0    14     809    1362
    echo_channel             0        0         0         0      4         0     0       6      10
    shared                   0        0       335         0      0         0     0     790    1125
    total                   25       34     44969      5284   7432      1604    39   17247   74971

    multipliers (channel_product): products x a bits x b bits -> sum and carry bits
      u_cancel.u_imag                      2 x 16 x 12 -> 30
      u_cancel.u_real                      2 x 16 x 12 -> 30
      u_noise.u_nis                        1 x 32 x 16 -> 48
      u_noise.u_process_noise              1 x 16 x 16 -> 32
      u_predict.u_reference_power          2 x 12 x 12 -> 24
      u_predict.u_variance                 1 x 16 x 15 -> 32
      u_reciprocal.u_newton_first          1 x 16 x 16 -> 33
      u_reciprocal.u_newton_second         1 x 18 x 16 -> 34
      u_statistics.g_power[0].u_square     2 x 16 x 16 -> 32
      u_statistics.g_power[1].u_square     2 x 16 x 16 -> 32
      u_statistics.g_power[2].u_square     2 x 16 x 16 -> 32
      u_update.g_kg[0].u_kg                1 x 29 x 16 -> 46
      u_update.g_kg[1].u_kg                1 x 29 x 16 -> 46
      u_update.g_kg[2].u_kg                1 x 29 x 16 -> 46
      u_update.g_kg[3].u_kg                1 x 29 x 16 -> 46
      u_update.u_ak1                       1 x 16 x 16 -> 32
      u_update.u_ak2                       1 x 16 x 16 -> 33
      u_update.u_gain_i                    2 x 16 x 12 -> 29
      u_update.u_gain_q                    2 x 16 x 12 -> 29
      u_update.u_k1                        1 x 16 x 15 -> 31
      u_update.u_k2                        1 x 16 x 16 -> 33
      u_update.u_p11                       1 x 17 x 15 -> 35
      u_update.u_p12                       1 x 17 x 16 -> 34
      u_update.u_p22                       1 x 18 x 16 -> 35
      u_update.u_power                     2 x 16 x 16 -> 32

    inferred multiplies after coarse synthesis ($mul, $macc): 1
      channel_sequencer$echo_channel.u_sequencer $mul (rtl/channel_sequencer.sv:151.26-151.89) A 11 B 18 Y 29

    unit           multipliers products   stage 1   stage 2  flops   in mult gates    rest   total
    statistics               0        0         0         0   2472         0    24   12779   15275
    stages                   0        0         0         0   1620         0    30    1410    3060
    u_control                0        0         0         0    721         0     2    1450    2173
    echo_tracker             0        0         0         0      4         0     0       5       9
    shared                   0        0         0         0      0         0     0      46      46
    total                    0        0         0         0   4817         0    56   15690   20563

    inferred multiplies after coarse synthesis ($mul, $macc): 0

The multipliers' logic (stage 1 and stage 2) is 50,253 of the partition's
74,971 cells, and their sum and carry registers another 1,604. The plan's
Planned size section carries the tables.

Given the partition's figures for the top (``python3
scripts/size_breakdown.py echo_tracker --flat-stat
build/echo_channel/1_synth.stat --out build/size/bad_input``), the script
stopped with exit 1::

    size_breakdown: FAIL: cells is 20563 in the rerun against 74971 in build/echo_channel/1_synth.stat

The pytest cases in ``tests/test_size_breakdown.py`` fail it on a missing
figure, a missing statistics file, a synthesis script without the flat
generic synthesis step and a yosys error. The breakdown covers the
synthesized netlists only. The later stages swap in scan flip-flops and add
buffers and hold cells, which it does not place by unit.
