Flat timing of the die
======================

``make flat-timing`` writes each level's netlist from the databases of
``FLAT_STAGE`` and times the whole die in OpenSTA (``scripts/flat_timing.tcl``):
the top's netlist with all six partitions' netlists in place of their timing
models, in each mode, one corner (SS or FF) in each session, with sign-off's
case analysis on the test controls and the partition's SRAM derate. It reads
SPEF where the stage wrote it, and then reads the SDC with the tree built, so
that the port budgets count from the register nearest the mean clock arrival
of the die. It fails on any negative setup or hold slack, on a loaded net
without parasitics, and when a netlist can't be read (seen with a missing top
netlist).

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

Trials with parasitics
----------------------

Two trials read the routed partition of r2 (``6_final`` with its SPEF) and
the top of the trial top-route-1 (``6_eco`` with its SPEF), linked under one
stage name in a scratch build folder (``build/ftrial2``). Neither top was made
by the committed scripts, so these runs test the script, not the die.

The first (flat-2) loaded both corners in one session and counted the port
budgets from the ideal clock edge. It missed hold by 778.9 ps at SS and by
426.0 ps at FF. Both figures were wrong, for two reasons. The external delays
counted from the ideal edge while the registers saw the propagated tree, and
with both corners loaded the clock arrivals at FF came out far too early: the
top's registers had a mean of 280.6 ps, where a session with only the fast
corner gives 532.7 ps, and the top's own timing with the partition's views
gives 549.9 ps at ``g_channel[0].u_input_edge.out_valid``.

The script now reads one corner per session, as sign-off does, reads the
SPEF ahead of the SDC, and sets the tree as built, so that the SDC's
``at_mean_arrival`` picks the reference register from the propagated tree.
It also counts the drivers that report_parasitic_annotation finds without
parasitics, leaving out those whose net has no load (454 dummy clock loads
at the top). On a copy of the top's SPEF cut in half, the count was 20,849,
and the run failed as it should.

flat-3, mode func, FF, on the same databases::

    flat timing of echo_tracker, mode func, corner fast, parasitics extracted, propagated clocks
    paths                          setup ps    hold ps
    all                                16.9      -29.6
    top to partition pins             264.7        7.8
    partition pins to top              62.9        6.4
    core_clk clock arrival at the top          4439 registers  late   612.1 ps  early   532.7 ps
    core_clk clock arrival at the partitions  42684 registers  late   574.7 ps  early   498.5 ps
    ring_clk clock arrival at the top           378 registers  late   587.4 ps  early   513.5 ps
    ring_clk clock arrival at the partitions   2046 registers  late   604.8 ps  early   526.0 ps

All four runs on the same databases (``build/ftrial3``), in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      -269.1      +15.5      +10.9 / +83.2       -179.3 / +51.2
func    FF      +16.9       -29.6      +264.7 / +7.8       +62.9 / +6.4
shift   SS      +4,456.7    +49.8      +7,915.7 / +131.5   +9,044.3 / +116.1
shift   FF      +5,012.5    -12.0      +8,548.0 / +91.6    +9,497.0 / +8.9
======  ======  ==========  =========  ==================  ==================

Every miss starts or ends at a top port. At SS in func the worst are the
scan inputs into the partitions' first scan flops (``scan_in[28]`` to
``u_channel5/u_noise.nis_sum_c12[28]`` -269.1 ps) and a partition's scan
output to the top's ``scan_out[23]`` (-179.3 ps), all under the 250 ps scan
budgets of func mode, on the long scan wires that the trial top routed
round the partitions. At FF the worst are input ports into the top's input
registers and clock gates (``scan_in[30]`` to
``g_channel[0].u_input_edge.in_data[61]`` -29.6 ps, ``rx5_valid`` to a clock
gate -22.2 ps in func and -12.0 ps in shift), whose budgets count here from
the die's mean arrival. Paths between the top's registers and the
partitions' registers meet setup and hold in all four runs. The partitions'
registers are clocked 34 ps before the top's on average at FF and 5 ps after
them at SS. The first run listed 5,446 unannotated drivers, all dummy clock
loads without a net load, before the count left those out.

flat-4: top-route-3 and eco-4
-----------------------------

The first top routed by the committed-ready top scripts (top-route-3,
``build/top4``, ``6_final`` before its ECO) with the partition whose views it
read (eco-4's first-session database), linked under one stage name in
``build/flat4``, ``make flat-timing BUILD_ROOT=build/flat4 FLAT_STAGE=6_final``
(four sessions, 35 minutes), in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      -247.7      +20.5      -32.0 / +50.3       -109.5 / +50.5
func    FF      +117.4      -29.3      +223.5 / +17.1      +177.3 / +8.8
shift   SS      +4,758.0    +39.1      +7,899.5 / +50.3    +9,005.0 / +82.2
shift   FF      +5,143.2    +7.6       +8,535.9 / +22.1    +9,451.7 / +14.7
======  ======  ==========  =========  ==================  ==================

    core_clk clock arrival at the top          4439 registers  late   958.3 ps  early   832.9 ps
    core_clk clock arrival at the partitions  42684 registers  late  1013.4 ps  early   874.6 ps

Every miss is one that the levels' own timing shows too. At SS in func:
``scan_in[28]`` into ``u_channel5``'s first scan flop (-247.7 ps, under the
250 ps scan budget), the top's own ``g_channel[1].record_data[15]`` to
``u_stats.field[15]`` (-200.8 ps, as in the top's sign-off trial), a
partition's scan output to ``scan_out[23]`` (-109.5 ps), and ``ring_rst_n``
into two partitions' reset synchronizers (-32.0 ps against its maximum
delay). At FF in func: the top's scan path ``g_channel[1].u_stats.fraction[35]``
to ``g_channel[5].record_valid/SI`` (-29.3 ps) and eco-4's bank 3 write data
(-11.2 ps, the partition's own miss). Register paths across the boundary meet
setup and hold in all four runs. The partitions' registers are clocked 42 to
55 ps after the top's. Neither database is final: the top's ECO and the
partition's second ECO session had not run.

flat-5: top-route-4 and p5
--------------------------

top-route-4's final database (before the top's ECO) with the signed-off
partition p5, linked under one stage name in ``build/flat5``, ``make
flat-timing BUILD_ROOT=build/flat5 FLAT_STAGE=6_final`` (four sessions, 33
minutes, every loaded net annotated), in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      -166.1      -34.2      +235.9 / -34.2      -114.8 / +87.9
func    FF      +154.7      -26.5      +478.9 / -26.5      +171.1 / +7.8
shift   SS      +4,718.7    -34.2      +8,108.1 / -34.2    +8,987.9 / +188.4
shift   FF      +5,130.5    -26.5      +8,754.3 / -26.5    +9,457.5 / +7.8
======  ======  ==========  =========  ==================  ==================

    core_clk clock arrival at the top          4439 registers  late   953.0 ps  early   828.3 ps
    core_clk clock arrival at the partitions  42594 registers  late  1063.2 ps  early   917.6 ps

The setup misses at SS in func are the ones that the top's own timing shows:
the ``rx5_i`` inputs into channel 5's input edge registers (-166.1 ps here,
-71.3 ps at sign-off, where the port budget counts from the top's registers
alone) and the partitions' scan outputs (-114.8 ps). The hold miss is new to
flat timing in its size: the input edge stage's ``out_valid`` register
(clocked at 838 ps at SS) into the partition's ``u_sequencer.valid_c0``
(clocked at 1,107 ps) misses by 34.2 ps at SS and 26.5 ps at FF, where the
top's timing through the partition's view gives -5.6 and -11.2 ps. In the
partition alone, ``valid_c0`` is clocked 99 ps (SS) and 59 ps (FF) after the
register that its port budget counts from. Where the 20 to 30 ps between the
flat and the view-based figures come from was not traced in this run. The
top's hold repair works against the view, so the ECO stage's hold margin on
the ``rx_valid`` pins must cover the difference. All other register paths
across the boundary meet setup and hold.


The top's ECO stage
-------------------

The difference between flat and view-based hold is the views' missing derate:
the partition's timing view carries its hold checks without the 5% of its own
clock tree and input logic, which flat timing applies cell by cell. The top's
ECO stage therefore repairs hold with 30 ps more uncertainty at the
partitions' clock pins (Hold margin at the partitions' pins in
``doc/constraints.rst``).

Flat timing of top-eco-1 showed two more things:

* The shift mode held ``scan_en`` and ``test_mode`` at 1 as the SDC does, and
  OpenSTA then passed no rising edge through the clock gates: 45,990
  ``core_clk`` and 2,118 ``ring_clk`` registers had no clock arrival, and the
  mean arrivals read -inf. The script now leaves both controls free in shift
  mode and fails on any register without a clock arrival. With the SDC's
  values kept (``FLAT_HOLD_TEST_MODE=1``) it failed on top-eco-1 with those
  counts; with both free every register was clocked and the run passed.
* A net from ``input735`` in the north strip to ``u_channel4``'s
  ``scan_in[3]`` ran unbuffered round the partition, 818.8 ps, and missed setup
  by 363.1 ps at SS. The views set no slew limit at the partition pins, so
  neither the resizer nor sign-off saw it.

On top-eco-2 (``runs/top_eco.rst``), with the nets into the partition pins
buffered, in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      -117.6      +10.5      +98.4 / +32.6       +75.9 / +75.8
func    FF      +243.3      +3.6       +356.5 / +33.9      +319.6 / +13.5
shift   SS      +4,732.7    +6.9       +8,036.6 / +32.6    +5,225.4 / +75.8
shift   FF      +5,154.7    +3.6       +8,669.8 / +33.9    +5,467.0 / +13.5
======  ======  ==========  =========  ==================  ==================

The setup misses are the scan inputs ``scan_in[28]``, ``[23]`` and ``[27]``
into the third column's partitions in the functional mode (``runs/top_eco.rst``).

The two boundary columns up to top-eco-2 are not the least slack through the
partition pins: the script took the first path that ``find_timing_paths``
returned, which is the worst of the first path group, the max-delay group of
``ring_rst_n``. On top-eco-2 the scan inputs' misses above lie on such pins.
The script now takes the least slack of every group's worst path. Run again
on top-eco-3's func SS data, it reports ``top to partition pins`` at
-121.7 ps setup and +23.5 ps hold (the first-path version: +89.1 ps and
+23.5 ps), and fails on both rows.

On top-eco-4 with p6 (``make signoff`` at cb06483, the boundary rows by least
slack), in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      -89.4       +23.5      -89.4 / +23.5       +102.0 / +59.1
func    FF      +272.0      +5.0       +272.0 / +27.2      +416.6 / +21.0
shift   SS      +4,781.9    +23.5      +5,039.9 / +23.5    +4,943.9 / +59.1
shift   FF      +5,199.7    +5.0       +5,403.8 / +27.2    +5,373.0 / +21.0
======  ======  ==========  =========  ==================  ==================

The setup misses are the scan inputs ``scan_in[25]``, ``[22]`` and ``[23]``
into the third column's partitions in the functional mode, where the top's
sign-off on the views reads +8.4 ps: flat timing reads about 98 ps less on
these paths.

The port budgets' reference register
------------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival (sign-off's ``at_mean_arrival``). Sign-off times the top with the
partitions as macros and leaves their registers out, so there the reference
is a top register: ``g_channel[3].u_input_edge.in_data[34]`` at SS in func
on top-eco-4. In the flat session the partitions' 42,594 registers count
too, and the same SDC picked ``u_channel3/u_update.g_i[107]``, clocked 78 ps
later at SS. That moves the port contract itself: every input budget lost
78 ps and every output budget gained as much. The reference inputs missed
setup there by up to 40.8 ps (``ref1_i[8]``) where sign-off meets them by
37.1 ps, and the top's port registers lay 78 ps from that mean, where
sign-off's clocks check allows them 30 ps.

The script now leaves the partitions' registers out of the mean and of the
choice, as at sign-off, each time the SDC loads sign-off's helper, and
writes the reference registers into the report. ``FLAT_DIE_MEAN=1`` counts
them, for comparison. Run on top-eco-4's data (the netlists and SPEF of
``make signoff`` at cb06483, in a scratch folder), in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      -11.5       +23.5      -11.5 / +23.5       +65.4 / +59.1
func    FF      +291.9      +4.4       +291.9 / +27.2      +396.8 / +21.0
shift   SS      +4,646.6    +23.5      +5,092.0 / +23.5    +5,079.1 / +59.1
======  ======  ==========  =========  ==================  ==================

With ``FLAT_DIE_MEAN=1``, func at SS gives -89.4 ps as before, and fails.
The reference register is now the one that sign-off's own report names.
What is left at SS is the 20 ps by which the views read the partitions'
part of the scan input paths faster than their netlists do (the 5% derate
that the views leave out), on paths that sign-off meets by 8.4 to 12.6 ps.
The top's ECO stage now times setup at the partitions' pins with 20 ps more
uncertainty for that (``runs/top_eco.rst``). Shift mode at FF was not run on
these data.

On top-eco-5 with p6 (``make signoff`` on a clean checkout of ed5ec69, the
reference register from the top's registers), in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      +0.7        +22.7      +45.0 / +22.7       +61.9 / +59.0
func    FF      +316.9      +4.0       +329.9 / +25.2      +396.6 / +21.0
shift   SS      +4,643.4    +22.7      +5,133.8 / +22.7    +5,079.3 / +59.0
shift   FF      +5,143.9    +5.0       +5,443.9 / +25.2    +5,426.8 / +21.0
======  ======  ==========  =========  ==================  ==================

All four runs pass. The worst setup path at SS lies inside ``u_channel0``
(``u_update.p11_c17[7]``, +0.7 ps, the partition's own +0.67 ps at
sign-off), and the worst hold at FF is ``ref5_q[1]`` into channel 5's input
edge (+4.0 ps, as at the top's sign-off). The scan inputs into the partitions
now meet by 45.0 ps or more.

With ``FLAT_DIE_MEAN=1`` (func at SS only, run by hand on the same data
after ``make signoff``), the reference register is
``u_channel2/u_predict.p22p_c4[11]`` and the run fails: setup -41.5 ps at
``ref1_i[8]`` into channel 1's input edge, -35.8 ps at ``scan_in[28]`` into
``u_channel5``; hold +22.7 ps. Under that reference every input budget is
78 ps shorter than the one the top is signed off against.

top-fix-1 with p7
-----------------

``make flat-timing FLAT_STAGE=6_fix FLAT_PARTITION_STAGE=6_eco`` inside
``make signoff`` on a clean checkout of 25cf682 failed the functional run at
SS (the other three runs pass; the shift run at SS was stopped with the rest
of the target)::

    paths                          setup ps    hold ps
    all                               -18.2       30.4
    top to partition pins             -18.2       39.4
    partition pins to top               2.4       78.7
    FAIL setup all -18.2 ps, setup top to partition pins -18.2 ps

The path is the ring reset under its bound of 1,111 ps, from ``ring_rst_n``
through 13 long-wire buffers (959.0 ps) to ``u_channel1/ring_rst_n`` and the
partition's input buffer (101.7 ps) to its synchronizer (1,090.8 ps, setup
38.3 ps). The top's timing on the views met it by 233.0 ps, because the bound
counts without clock latency while the view's reset pin carries the
partition's inside path as a setup arc against the partition's own clock
tree. Sign-off's timing check of top-eco-6, on the same views, did not list it
either. The fix stage now
holds each partition reset pin to the arrival that flat timing allows
(``fix_reset_arrival`` in ``flow/echo_tracker/fix_swap.tcl``).

top-fix-2 with p7
-----------------

In ``make signoff`` on a clean checkout of 1507c9f, in ps:

======  ======  ==========  =========  ==================  ==================
mode    corner  setup, all  hold, all  top to partition,   partition to top,
                                       setup / hold        setup / hold
======  ======  ==========  =========  ==================  ==================
func    SS      +0.5        +30.4      +20.3 / +39.4       +13.5 / +78.7
func    FF      +271.9      +10.1      +361.3 / +28.6      +340.3 / +28.2
shift   SS      +4,669.8    +30.4      +4,989.6 / +39.4    +5,181.2 / +78.7
shift   FF      +5,187.2    +10.1      +5,401.1 / +28.6    +5,490.2 / +28.2
======  ======  ==========  =========  ==================  ==================

All four runs pass. The worst setup at SS lies inside a partition (+0.5 ps,
the partition's own +0.48 ps at sign-off), and the paths into the partitions,
the ring reset among them, now meet by 20.3 ps. At SS the mean arrival of
``core_clk`` at the partitions' 42,594 registers is 921.3 ps early and
1,067.8 ps late, against 823.7 and 948.3 ps at the top's 4,439. The run with
``FLAT_DIE_MEAN=1`` was not repeated on top-fix-2.
