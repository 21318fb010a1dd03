Top ECO stage
=============

The top's ECO stage runs on top-route-4's final database (``6_final``, scripts
of a4fa5dd, p5's views inside): a first session (``flow/echo_tracker/eco.tcl``)
that reroutes long nets, rebuilds buffer chains, repairs and routes every
signal net again, and the shared second session (``flow/scripts/eco_swap.tcl``)
that swaps RVT cells to their LVT twins on failing paths and repairs hold where
it misses. Both ran at eight threads.

top-eco-1 (9c248d1)
-------------------

What the stage took on
~~~~~~~~~~~~~~~~~~~~~~

top-route-4's worst setup paths at SS were the scan outputs ``scan_out[23]``,
``[28]`` and ``[31]`` (-203.3, -147.0 and -106.1 ps in the flow's timing). Each
ran through a chain of long-wire buffers that zig-zagged between channels: the
chain to ``scan_out[23]`` went from ``u_channel4``'s south edge at (603, 217)
east to (641, 308), back south-west to (526, 217), west to (435, 340) and north
to (560, 416), 780 um of hops between ends 270 um apart. The buffers had been
placed along the net's route over the partition and the legalizer had moved
each to the nearest free row. 62 chains ran more than 1.3 times the distance
of their ends plus 40 um.

Flat timing of top-route-4 with p5 (flat-5) had found the partitions' hold
checks at ``rx_valid`` 28.6 ps worse at SS and 15.3 ps worse at FF than the
top's timing on the views, since the views carry no derate of the partition's
own clock tree.

Changes
~~~~~~~

* ``flow/echo_tracker/eco_chains.tcl`` rebuilds such chains: the first and last
  buffers stay, the ones between go, and new BUFx12f cells go along the
  shortest clear route of three legs, at each bend and every 100 um.
* The ECO repairs hold with 30 ps more uncertainty at the six partitions'
  ``core_clk`` pins (``flow/echo_tracker/eco_settings.tcl``).
* The SDC is read after the SPEF, as in the partition's sessions.
* Every signal net is routed again. The first try, with only the touched nets
  unrouted, stopped in detailed routing seven minutes in::

    [ERROR DRT-1231] Pin g_channel\[0\].record_data\[14\]$_DFF_P_/SE does not have access point

Its global route before that, with the chains rebuilt across the partitions
on M7 and through the keep-out, had ended with 61 overflows on M2 and M3 at the
keep-out's west edge (``GRT-0116``); the route now keeps out of the keep-out.

Results
~~~~~~~

The stage took 56 minutes (detailed routing 0 DRC markers, 0 antenna
violations)::

    before, extracted      slow setup WNS   -213.8 TNS    -2133.7   hold WNS     -5.6 TNS     -10.8 ps
    before, extracted      fast setup WNS    136.7 TNS        0.0   hold WNS    -11.2 TNS     -38.9 ps
    ECO: 104 nets over 250 ps of slew rerouted
    ECO: 81 nets in rebuilt chains
    after, extracted       slow setup WNS   -193.3 TNS     -345.0   hold WNS     21.7 TNS       0.0 ps
    after, extracted       fast setup WNS     58.6 TNS        0.0   hold WNS      6.4 TNS       0.0 ps
    ECO: 12 cells swapped to their threshold twin in 4 rounds
    final, extracted       slow setup WNS    -96.0 TNS      -96.0   hold WNS     21.7 TNS       0.0 ps
    final, extracted       fast setup WNS     90.6 TNS        0.0   hold WNS      6.4 TNS       0.0 ps

(hold from "after" on with the 30 ps of added uncertainty at the partitions'
clock pins).

Sign-off of every check on it (``build/signoff/echo_tracker``, 36 minutes)
passed 27 checks, drc on 585 of 2,924 windows, ir, lvs, power (367 mW) and
mutants among them, and left open::

    OPEN  electrical   slew/func/SS: 40 pins over; worst wire5717/A 2.007 ns (at most 0.32), wire3968/A 1.418 ns
    OPEN  slack        setup/func/SS: -0.093761 ns, scan_in[31] to u_control.u_status_crossing.snapshot[375]$_DFF_P_/SI
                       output_setup/func/SS: -0.00225 ns, u_channel4/scan_out[1] to scan_out[21]
    ERROR record       runs/signoff.csv has no row for echo_tracker

Diagnosis
~~~~~~~~~

The rebuilt chains that crossed a partition were not routed over it. The
chain from ``eco_chain_16_0`` to ``output1046`` got 204.7 um of M7 and 193.2 um
of M6: west along the middle channel to x = 437, up the channel west of
``u_channel4`` and back east along the north strip. Its buffer then drove
101 fF, and ``wire5717`` and ``wire3968``, fed by chains rebuilt with no buffer
between over a partition, saw 2.0 and 1.4 ns of slew.

The global router blocks M7 over the partitions, although the view obstructs
only M1 to M6. With one partition removed, its M7 resources rose from
1,140,787 to 2,103,820; with a copy of the view without its M6 obstruction,
to 6,916,696. No long vertical M7 run of the final database lies over a
partition: all lie in the strips and column channels.

Flat timing of top-eco-1 (own script, ``build/flat_timing``) found setup
-363.1 ps at SS in func from ``scan_in[23]`` into ``u_channel4``: the net from
``input735`` in the north strip to the partition's ``scan_in[3]`` pin runs
unbuffered round the partition, 818.8 ps. The views set no slew limit at the
partition pins, so neither the resizer nor sign-off's slew check sees such nets.
On top-route-4, 89 partition input pins had over 250 ps, up to 2.0 ns (ring
data and scan inputs). Hold was met into the partitions (+33.1 ps at SS,
+25.5 ps at FF), and missed by 2.1 ps at FF from partition pins to the top's
registers.

top-eco-2 (252134f)
-------------------

Changes
~~~~~~~

* Chains are rebuilt along the channels only (``chain_cross_partitions 0``).
  11 chains qualified, among them those to ``scan_out[23]``, ``[28]`` and
  ``[31]`` (780, 777 and 815 um of hops, rebuilt over 477, 477 and 486 um).
  The chains rebuilt across the partitions in top-eco-1 now stay as the
  routing stage left them, whose channel routes were about as short.
* Each net from one driver to one partition input pin with over 250 ps of
  slew at the pin is buffered along the channels, with its last buffer just
  outside the pin: 78 nets, the ring data between partitions and the scan
  inputs among them. 11 such pins sit on nets with several loads (the resets,
  ``scan_en`` and ``test_mode``, from 279 to 730 ps) and were left as they are.
* The swap session takes the fill out before it reads the parasitics. Its first
  try on this database stopped in the hold repair::

    [ERROR EST-0104] inconsistent parasitics state

Runs
~~~~

The first session ran as ``make`` runs it, in a folder of its own beside the
build (``build/eco2``, since the sign-off of top-eco-1 was still reading the
build's ``6_eco``), 58 minutes at eight threads; the swap session with the fix
then ran on its output, 51 minutes. The outputs were moved into the build, the
stage's stamp written as ``make`` computes it from the same inputs, and ``make
eco`` then streamed the GDS. The figures::

    ECO: 104 nets over 250 ps of slew rerouted
    ECO: 78 nets into partition pins buffered
    ECO: 457 nets in rebuilt chains
    repaired, estimated    slow setup WNS     26.3 TNS        0.0   hold WNS     19.3 TNS       0.0 ps
    after, extracted       slow setup WNS    -16.6 TNS      -16.6   hold WNS     21.2 TNS       0.0 ps
    after, extracted       fast setup WNS    230.5 TNS        0.0   hold WNS     -1.8 TNS      -1.8 ps
    ECO: 2 cells swapped to their threshold twin in 1 rounds
    ECO: 26 hold buffers on the extracted wires
    detailed route: 0 DRC markers, 0 antenna violations
    final, extracted       slow setup WNS    -17.6 TNS      -30.1   hold WNS     10.5 TNS       0.0 ps
    final, extracted       fast setup WNS    270.3 TNS        0.0   hold WNS      6.8 TNS       0.0 ps

(hold with the 30 ps added at the partitions' clock pins). The worst path left
in the flow's timing is ``u_channel4/scan_out[2]`` to ``scan_out[22]``,
-17.6 ps, then ``scan_out[27]``, -12.5 ps. The chain to ``scan_out[22]`` runs
450 um against 417 um for the shortest channel route, so it stayed as it was;
its segment from (435, 325) in the channel west of ``u_channel4`` to (548, 416)
in the north strip takes 244.9 ps. The partition's own path from its clock pin
to ``scan_out[2]`` takes 592.4 ps of the 1,111.

Sign-off
~~~~~~~~

Sign-off of every check on the final stage (``signoff run
signoff/echo_tracker.toml -D stage=6_eco --record``, eight jobs, 35 minutes,
``build/signoff/echo_tracker``) reads::

    SIGNOFF OPEN echo_tracker (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  electrical   slew/func/SS: 12 pins over; worst wire4038/A 0.4957 ns (at most 0.32), wire3733/A 0.4032 ns
    OPEN  slack        output_setup/func/SS: -0.024368 ns, u_channel4/scan_out[2] to scan_out[22];
                       2 of 312 endpoints miss, by 0.04366 ns in all
    PASS  drc          3 of 3 items passed (585 of the die's 2,924 windows)
    figures: setup_slack_ns=-0.024368 hold_slack_ns=0.005048 power_mw=366.98 cell_area_um2=4825.1

Every register and input path meets setup, and every path meets hold at
every corner. lvs, routing, ir, power, clocks, crossings, gatesim, equiv,
mutants and the rest pass. ``--record`` wrote the figures to
``runs/signoff.csv``.

Own checks on the final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make check-slvt vt-census``: no SLVT instance in any netlist or DEF, no
  shape on 97/0 in any GDS; RVT 83.7% of the top's cells in ``6_eco``.
* ``make scan-sim SCAN_STAGE=6_eco``: 5 of 5 chains in the partition and 33 of
  33 at the top shift their pattern (``runs/scan.rst``).
* ``make floorplan-check`` on both levels and ``make xcheck``: pass. Sign-off's
  ir reads 1.29% (9.0 mV) on the worst rail.
* ``make flat-timing FLAT_STAGE=6_eco`` (the partition at p5)::

    func  SS  all -117.6 / 10.5   top to partition pins 98.4 / 32.6   partition pins to top 75.9 / 75.8   FAIL
    func  FF  all  243.3 /  3.6   top to partition pins 356.5 / 33.9  partition pins to top 319.6 / 13.5  PASS
    shift SS  all 4732.7 /  6.9   (every register clocked)                                                PASS
    shift FF  all 5154.7 /  3.6                                                                           PASS

  (setup / hold, ps). Hold across the boundary now meets with 32.6 ps and more
  into the partitions, against -34.2 ps on flat-5. The setup misses are the
  scan inputs ``scan_in[28]``, ``[23]`` and ``[27]`` into the partitions of
  the third column, in the functional mode: the port's 250 ps budget, about
  580 ps on the top's buffered channel route, then 185 ps of the partition's
  own hold buffers before its first scan flip-flop, whose clock arrives 150 ps
  before the top's mean. The top's timing on the views shows these paths met.
