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

top-eco-3 (0f200f0, in ``make signoff``)
-----------------------------------------

The ECO stage ran by ``make`` on top-route-5 (``top_route.rst``), inside
``make signoff`` on a clean checkout of 0f200f0, with p6's views. Two changes
since top-eco-2:

* Design repair bounds each wire at 120 um with a 20% slew margin. On
  top-eco-2 the resizer had left long-wire buffers about 200 um apart, whose
  runs top-route-4 had routed on M6 and M7 and the ECO's full reroute put on
  M2 to M4 (``net5701``: 93 um of M2 and 113 um of M3); sign-off read up to
  403 ps of slew at the next buffer there, and the chain to ``scan_out[22]``
  spent 415 ps in two such runs. The bound added 644 buffers in 605 nets.
* Clock nets from one driver to loads close together, with over 250 ps of
  slew at a load, are buffered along the channels; the resizer leaves clock
  nets alone. Three such nets of the register tree were buffered, among them
  ``clknet_3_0_1_core_clk_regs`` (496 ps at ``wire4038/A``, 206 um to the
  west strip).

The stage took 67 minutes at eight threads (detailed routing 52, peak
18.4 GB)::

    before, extracted      slow setup WNS   -152.9 TNS    -1762.9   hold WNS    -18.3 ps
    before, extracted      fast setup WNS    182.1 TNS        0.0   hold WNS    -19.5 ps
    ECO: 96 nets over 250 ps of slew rerouted
    ECO: 76 nets into partition pins buffered
    ECO: 3 clock nets buffered
    ECO: 462 nets in rebuilt chains
    repaired, estimated    slow setup WNS      2.8 TNS        0.0   hold WNS     16.2 ps
    detailed route: 0 DRC markers, 0 antenna violations
    after, extracted       slow setup WNS    -25.2 TNS      -49.0   hold WNS     22.2 ps
    after, extracted       fast setup WNS    314.2 TNS        0.0   hold WNS      3.4 ps
    ECO: 3 cells swapped to their threshold twin in 2 rounds
    ECO: 0 hold buffers on the extracted wires
    final, extracted       slow setup WNS     11.0 TNS        0.0   hold WNS     22.2 ps
    final, extracted       fast setup WNS    316.7 TNS        0.0   hold WNS      4.3 ps

The flow's slew report on the final stage has no pin over the limit.

Sign-off of top-eco-3 ran in the same ``make signoff`` and was stopped after
23 of its checks had reported, once the cause of its one miss was found
(``build/signoff/top-eco-3-partial``, no ``report.json``)::

    PASS  lock, design, size, structure, placement, equiv, grid, parasitics,
          crossings, corners, macros, bench, clocks, constrained, exceptions,
          sdc, coverage, power, gatesim (20 of 20), routing, lvs, rtl, ir
    FAIL  electrical   every slew, capacitance and port-buffer item passes
                       (worst data slew 0.315 ns at SS, limit 0.32); the one
                       failing item is the pending row, under which nothing fails
    OPEN  slack        setup/func/SS -21.4 ps, scan_in[27] to u_channel5/scan_in[2],
                       and scan_in[23] (-20.8 ps) and scan_in[26] (-11.7 ps)

drc, mutants and the checks after them had not reported. The flow had timed
the same path at +11.0 ps. Its report shows no clock uncertainty at the
capture pin ``u_channel5/core_clk``: the ECO's 38 ps of hold uncertainty at
the partitions' clock pins, set with ``set_clock_uncertainty -hold`` on the
pins, replaced the clock's 30 ps of setup uncertainty there as well. In one
STA session on the final stage the path reads -19.0 ps with the SDC alone,
+11.0 ps after the ECO's constraints and -19.0 ps once the setup
uncertainty is set at the pins too. The ECO now sets both (39aae73). The
path carries a hold buffer (HB4xp67, 113 ps at SS) from the first session's
hold repair, and its hold at FF is +295 ps.

The partition's scan shift in the same run passed (5 of 5 chains); the top's
was stopped with the rest. The flat timing run had finished func at SS only:
setup -121.7 ps on the same three scan inputs into the partitions (the views
read -21.4 ps) and hold +23.5 ps. Its boundary row read +89.1 ps of setup
into the partitions, the first path group's worst path; the script now takes
the least slack of every group (``runs/flat_timing.rst``).

top-eco-4 (39aae73)
-------------------

``make eco LEVEL=echo_tracker THREADS=8`` on a clean checkout of 39aae73, on
top-route-5's final database, with the setup uncertainty kept at the
partitions' clock pins. The first session's repair found the same 44 setup
endpoints and 533 hold endpoints as top-eco-3 and made the same edits (644
long-wire buffers in 605 nets, 44 threshold swaps, 96 hold buffers): its
estimates showed no miss at the partition pins. The routed database now
reads the scan inputs' misses, and the second session swapped them away.
The stage took 58 minutes (detailed routing 51, peak 18.1 GB)::

    repaired, estimated    slow setup WNS      2.8 TNS        0.0   hold WNS     16.2 ps
    detailed route: 0 DRC markers, 0 antenna violations
    after, extracted       slow setup WNS    -53.8 TNS     -114.2   hold WNS     22.2 ps
    after, extracted       fast setup WNS    285.3 TNS        0.0   hold WNS      3.4 ps
    ECO: 7 cells swapped to their threshold twin in 3 rounds
    ECO: 0 hold buffers on the extracted wires
    ECO: 0 nets to route after the threshold swaps and hold buffers
    final, extracted       slow setup WNS     10.8 TNS        0.0   hold WNS     22.2 ps
    final, extracted       fast setup WNS    304.9 TNS        0.0   hold WNS      4.3 ps

The worst setup paths at SS are now the scan inputs into the third column
(``scan_in[25]`` +10.8 ps, ``scan_in[22]`` +12.1 ps, ``scan_in[27]``
+12.8 ps), each with the 30 ps of setup uncertainty at the capture pin. The
flow's slew report has no pin over the limit.

Sign-off of top-eco-4 in ``make signoff`` (cb06483)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean checkout of cb06483 found every stage of both levels up to date and
ran the sign-off command on each level and the own checks. The partition's
run reads SIGNOFF PASS echo_channel again (28 checks, 27 minutes). The top's
ran beside it (49 minutes, ``build/signoff/top-eco-4-race``)::

    PASS  lock, design, size, structure, placement, equiv, grid, parasitics,
          electrical, slack, crossings, corners, macros, bench, clocks,
          constrained, exceptions, sdc, coverage, gatesim, routing, lvs, rtl,
          drc (585 of 2,924 windows), mutants, goals
    FAIL  power, ir, levels   macro.report: there is no file
                              build/signoff/echo_channel/report.json
    figures: setup_slack_ns=0.008408 hold_slack_ns=0.004397 cell_area_um2=4963.4
    SIGNOFF FAIL echo_tracker (not signed off): 26 passed; failed: power, ir, levels

Setup at SS is +8.4 ps (``scan_in[25]`` to ``u_channel5/scan_in[0]``), output
setup +62.2 ps, hold at FF +4.4 ps (``ref5_q[1]`` into channel 5's input
edge), and the worst data slew 0.315 ns (limit 0.32). The three failed checks
read the partition's sign-off report, which the partition's run, started at
the same time, empties first and writes at its end. The target now runs the
top's sign-off after the partition's (a01a34e).

Own checks in the same run: ``make xcheck`` 4 of 4, ``make check-slvt
vt-census`` pass (top RVT 84.0% in ``6_eco``), ``make floorplan-check`` on
both levels pass, the partition's scan shift 5 of 5 chains, and
``make flat-timing FLAT_STAGE=6_eco`` (``runs/flat_timing.rst``) fails on
func at SS only.

Sign-off of top-eco-4 after the partition's (a01a34e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target's top sign-off step, ``signoff run signoff/echo_tracker.toml -D
build=build -D stage=6_eco --record -j 10``, on a clean checkout of a01a34e,
after the partition's run of cb06483 had written its report (32 minutes)::

    PASS  lock, design, size, structure, placement, crossings, equiv, grid,
          bench, parasitics, electrical, slack, corners, macros, gatesim,
          power (367.1 mW), coverage, constrained, clocks, exceptions, sdc,
          routing, rtl, ir (VDD 1.24%, 8.7 mV; VSS 1.11%), lvs, mutants,
          drc (585 of 2,924 windows), levels, goals
    N/A   frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.008408 hold_slack_ns=0.004397 cell_area_um2=4963.4
    SIGNOFF PASS echo_tracker: 29 passed

The slack and electrical figures are those of the run beside the
partition's. ``--record`` wrote the top's figures to ``runs/signoff.csv``.

top-eco-5 (ed5ec69)
-------------------

Two things came out of flat timing of top-eco-4 (``runs/flat_timing.rst``).
Counted from the top's reference register, as at sign-off, the scan inputs
into the third column still missed setup there by 11.5 ps, and 26 of the
30 core scan inputs into the partitions carried an HB4 delay cell (104 ps
at SS) ahead of their input buffer, with 172 to 298 ps of hold slack at FF
on the routed wires. The delay cells came from the first session's hold
repair. A trial of that session up to its hold repair showed why: the SPEF
that it reads after the chains are rebuilt replaces every estimate, so the
chains' new nets had no wire at all (2 fF a hop, where the extracted hops
have about 30), and ``scan_in[25]`` into ``u_channel5`` looked 11.4 ps met
at FF with 38 ps of uncertainty, under the 15 ps margin. With the chains'
wires estimated, the same path reads 150.9 ps before the repair. The same
gap made the session's setup look met where the routed wires then missed:
top-eco-4 read +2.8 ps estimated and -53.8 ps extracted.

The ECO now gives the 450 new or changed nets placement estimates after the
SPEF is read, and times setup at the partitions' clock pins with 20 ps more
uncertainty (50 ps), for the derate that the views leave out
(``flow/echo_tracker/eco.tcl``, ``eco_settings.tcl``).

``make eco LEVEL=echo_tracker THREADS=8`` on top-route-5's final database,
in the main checkout with the files of ed5ec69, took 51 minutes (detailed
routing 48, peak 18.2 GB). The first session found the same 44 setup
endpoints (44 threshold swaps) and 513 hold endpoints (533 before), and
inserted 93 hold buffers (96 before), none of them on ``scan_in[0]`` to
``[29]``; ``scan_in[30]`` into the top's own input edge keeps its HB4::

    ECO: 450 new or changed nets given placement estimates over the SPEF
    repaired, estimated    slow setup WNS      2.8 TNS        0.0   hold WNS     16.2 ps
    detailed route: 0 DRC markers, 0 antenna violations
    after, extracted       slow setup WNS    -30.6 TNS      -30.6   hold WNS     20.9 ps
    after, extracted       fast setup WNS    315.2 TNS        0.0   hold WNS      3.5 ps
    ECO: 2 cells swapped to their threshold twin in 2 rounds
    ECO: 0 hold buffers on the extracted wires
    ECO: 0 nets to route after the threshold swaps and hold buffers
    final, extracted       slow setup WNS     13.0 TNS        0.0   hold WNS     20.9 ps
    final, extracted       fast setup WNS    316.4 TNS        0.0   hold WNS      2.7 ps

The flow's figures carry the ECO's own uncertainty at the partitions' pins
(50 ps setup, 38 ps hold). The layout picture ``runs/echo_tracker_eco.png``
is now of top-eco-5.

Sign-off of top-eco-5 in ``make signoff`` (ed5ec69)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean checkout of ed5ec69 (the build folder kept) found every stage of both
levels up to date, ran the partition's sign-off (SIGNOFF PASS echo_channel,
28 checks, as before), then the top's, and the own checks beside them. The
whole target passed (exit 0) in 76 minutes. The top's run (48 minutes, drc
most of it)::

    PASS  lock, design, size, structure, placement, equiv, crossings,
          electrical, parasitics, slack, corners, grid, bench, constrained,
          clocks, exceptions, sdc, power (367.1 mW), coverage, gatesim, macros,
          rtl, lvs, routing, ir (VDD 1.24%, 8.7 mV; VSS 1.11%), mutants,
          drc (585 of 2,924 windows), levels, goals
    N/A   frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.012989 hold_slack_ns=0.003969 power_mw=367.14
    SIGNOFF PASS echo_tracker: 29 passed

Setup at SS is +13.0 ps (``core_reset_n`` into the statistics snapshot's
clock gate enable, a top path), the reference inputs +39.3 ps
(``ref1_i[8]``), and the scan inputs into the partitions now +67.4 ps
(``scan_in[28]``) to +96.9 ps, where top-eco-4 had +8.4 ps at
``scan_in[25]``. Output setup is +58.7 ps (``scan_out[7]``). Hold at FF is
+4.0 ps (``ref5_q[1]`` into channel 5's input edge; +4.4 ps on top-eco-4).
The worst data slew is 0.315 ns at SS (limit 0.32), as before.
``--record`` wrote the figures to ``runs/signoff.csv``.

Own checks in the same run: ``make xcheck`` 4 of 4; ``make check-slvt
vt-census`` pass (top RVT 84.0% in ``6_eco``, partition 93.6%);
``make floorplan-check`` on both levels pass; scan shift 5 of 5 chains in
the partition and 33 of 33 at the top; ``make flat-timing FLAT_STAGE=6_eco``
passes all four runs (``runs/flat_timing.rst``).

top-eco-6 (8f9c17b) and the fix stage, top-fix-1 (25cf682)
-----------------------------------------------------------

``make eco LEVEL=echo_tracker THREADS=8`` on top-route-6's final database
(p7's views inside), in a clean checkout of 8f9c17b with the build folder
kept, took 103 minutes (6,172 s; detailed routing of the first session 49
minutes, peak 18.7 GB). From the stage's report
(``build/echo_tracker/reports/6_eco_timing.rpt``; 152 lines on chains left as
they are or rebuilt are left out)::

    before, extracted      slow setup WNS    -65.6 TNS    -1406.6   hold WNS      7.3 ps
    before, extracted      fast setup WNS    289.1 TNS        0.0   hold WNS    -29.7 ps
    ECO: 95 nets over 250 ps of slew rerouted
    ECO: 3 clock nets buffered
    ECO: 37 nets in rebuilt chains
    ECO: 25 new or changed nets given placement estimates over the SPEF
    repaired, estimated    slow setup WNS      4.2 TNS        0.0   hold WNS     26.0 ps
    ECO: 2674 nets touched, 27653 wires removed
    detailed route: 0 DRC markers, 0 antenna violations
    after, extracted       slow setup WNS    -11.3 TNS      -11.3   hold WNS     39.5 ps
    after, extracted       fast setup WNS    269.5 TNS        0.0   hold WNS     -8.3 ps
    ECO: 1 cells swapped to their threshold twin in 1 rounds
    ECO: 38 hold buffers on the extracted wires
    ECO: 76 nets to route after the threshold swaps and hold buffers
    detailed route: 0 DRC markers, 0 antenna violations
    final, extracted       slow setup WNS    -32.0 TNS     -215.8   hold WNS     30.7 ps
    final, extracted       fast setup WNS    268.2 TNS        0.0   hold WNS     10.4 ps

The second session's 38 hold buffers need every signal net routed again, and
the new wires took setup at SS from -11.3 to -32.0 ps in the flow's view.
``signoff run --only timing`` on ``6_eco`` (own ``--out``) then failed
``slack`` and ``electrical``::

    fail setup/func/SS: -0.019772 ns, ref5_q[11] to g_channel[5].u_input_edge.in_data[11]; 11 of 10200 endpoints miss
    fail output_setup/func/SS: -0.037423 ns, u_channel1/scan_out[2] to scan_out[7]; 4 of 312 endpoints miss
    fail slew/func/SS: 2 pins over; u_control.u_status_crossing.snapshot[173]/D 0.3274 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; u_channel5/ring_rst_n 0.119 ns (at most 0.09184)

The reference input carries three HB4 and two BUFx2 hold cells, the scan
outputs run 525 ps of long-wire buffers from the partitions to the north
edge, ``_17394_`` is an INVx1 driving 19.5 fF over 80 um, and
``u_channel5/ring_rst_n`` hangs on a 100 um branch of the reset's long-wire
chain in the middle channel. The last is held to p7's fast view, whose
input limit (91.8 ps) comes from the partition's own sign-off driver.

Each of these is mended on the routed database in a stage of its own,
``make fix LEVEL=echo_tracker`` (``flow/echo_tracker/fix.tcl``,
``fix_swap.tcl``, ``fix_settings.tcl``), so the ECO stands as built. Its
first session buffers each partition input over its view's limit just
outside the pin (BUFx4) and routes only the two nets that this changes; the
second swaps RVT cells to their LVT twins in place, on every path short of
10 ps at SS and on the drivers of pins over their limit, and keeps a swap only
while hold through the cell keeps 5 ps at SS and FF in the ECO's view. It
ran in the same checkout at 25cf682 in 33 minutes (1,996 s; detailed route
30 minutes, peak 18.3 GB), from ``build/echo_tracker/reports/6_fix_timing.rpt``::

    ECO database               slow setup WNS    -34.9 TNS     -185.4   hold WNS     30.7 ps
    ECO database               fast setup WNS    271.0 TNS        0.0   hold WNS     10.4 ps
    fix: u_channel5/ring_rst_n at 119.0 ps (limit 91.8 ps) buffered at (435.4, 151.4)
    fix: 2 nets routed, 0 DRC markers, 0 antenna violations
    pins buffered, extracted   slow setup WNS    -35.8 TNS     -175.6   hold WNS     30.7 ps
    fix: 21 cells swapped to their LVT twin for setup in 3 rounds, 0 kept for hold
    fix: u_control.u_status_crossing.snapshot[173]$_DFF_P_/D at 327.4 ps (limit 320.0 ps), its driver _17394_ swapped to LVT
    final, extracted           slow setup WNS      0.0 TNS        0.0   hold WNS     30.7 ps
    final, extracted           fast setup WNS    272.2 TNS        0.0   hold WNS     10.1 ps

The first line reads 2.9 ps worse than the ECO's own last line. The ECO's
last figure keeps the SDC that its session read before the last route, and the
port budgets' reference register follows the clock arrivals at the time the
SDC is read; this session reads it on the final parasitics. The difference
was not traced further. The router, given
two nets, still went over the whole die in four iterations, and the total
wire length moved by 248 um, so setup moved again (-35.8 ps); the swaps come
after the route for that reason and need none. The flow prints a met WNS as
0.0.

top-fix-2 (910fa96 to 1507c9f)
------------------------------

Flat timing of top-fix-1 (``runs/flat_timing.rst``) found the ring reset
18.2 ps short at u_channel1's synchronizer. The fix stage then came apart into
two stamped parts, the routed part (``6_fix_route``, ``fix.tcl``) and the
swaps (``6_fix``, ``fix_swap.tcl``), so that a change to the swaps leaves the
30-minute route as made, and the swaps hold each partition reset pin to
947 ps at SS. A first run of the new swap part, at cc92477, read a path's
slack and arrival as seconds, where they come in the SDC's unit (ps), so the
10 ps setup margin and the 5 ps hold guard acted as zero and the reset loop
swapped all 35 cells that it could. The same slip was in top-fix-1's swap
session. 910fa96 mends it, and 1507c9f writes the swap part's report to a
file of its own (``6_fix_swap_timing.rpt``).

``make fix LEVEL=echo_tracker THREADS=8`` at 1507c9f, in a second build
folder that held hard links of the main one's stages up to the ECO (same
inputs, so make found them up to date), made the routed part in 30 minutes
(the same 199 markers after the first iteration and the same route as
top-fix-1) and the swaps in 54 s. Its databases were then copied into the
main build folder, where make finds both parts up to date. From the swap
part's report::

    pins buffered, extracted   slow setup WNS    -35.8 TNS     -175.6   hold WNS     30.7 ps
    fix: 44 cells swapped to their LVT twin for setup in 3 rounds, 0 kept for hold
    setup swaps                slow setup WNS      5.0 TNS        0.0   hold WNS     30.7 ps
    fix: u_channel1/ring_rst_n at 941.7 ps at SS
    fix: 2 cells swapped to their LVT twin on the reset paths
    fix: u_control.u_status_crossing.snapshot[173]$_DFF_P_/D at 327.4 ps (limit 320.0 ps), its driver _17394_ swapped to LVT
    final, extracted           slow setup WNS      5.0 TNS        0.0   hold WNS     30.7 ps
    final, extracted           fast setup WNS    272.2 TNS        0.0   hold WNS     10.1 ps

The other eleven reset pins were already under 947 ps (485.9 to 904.6 ps).

Sign-off of top-fix-2 in ``make signoff`` (1507c9f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean checkout of 1507c9f (the build folder kept) found every stage of both
levels up to date, ran the partition's sign-off (SIGNOFF PASS echo_channel,
28 checks, p7's figures again), then the top's, and the own checks beside
them. The whole target passed (exit 0) in 69 minutes. The top's run (51
minutes, most of it drc, on 585 of 2,924 windows)::

    PASS  lock, design, size, structure, placement, equiv, crossings, grid,
          parasitics, electrical, slack, corners, bench, macros, power,
          coverage, clocks, constrained, exceptions, sdc, gatesim, rtl,
          routing, lvs, ir (VDD 1.24%, 8.7 mV; VSS 1.11%), mutants, drc,
          levels, goals
    N/A   frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.006547 hold_slack_ns=0.01007 power_mw=367.18
    SIGNOFF PASS echo_tracker: 29 passed

Setup at SS is +6.5 ps and hold at FF +10.1 ps (top-eco-5: +13.0 and
+4.0 ps). ``--record`` wrote the figures to ``runs/signoff.csv``. Own checks
in the same run: ``make xcheck`` 4 of 4; ``make check-slvt vt-census`` pass
(top RVT 83.6% in ``6_fix``, partition 93.7% in ``6_eco``); ``make
floorplan-check`` on both levels pass; scan shift 5 of 5 chains in the
partition and 33 of 33 at the top (63 minutes); ``make flat-timing
FLAT_STAGE=6_fix FLAT_PARTITION_STAGE=6_eco`` passes all four runs
(45 minutes, ``runs/flat_timing.rst``).

top-eco-7: the top on p8's views (e7dc78b)
------------------------------------------

The ECO stage ran by ``make signoff THREADS=8`` on e7dc78b on
top-route-7's final database (``runs/top_route.rst``), with the ECO script of
top-eco-6 unchanged, in 7,476 s, two detailed routes among them. From its
report::

    before, extracted      slow setup WNS    -64.7 TNS    -1357.8   hold WNS     20.9 ps
    ECO: hold from here on with 30 ps more uncertainty at the partitions' core clock pins
    before, extracted      fast setup WNS    297.7 TNS        0.0   hold WNS     -3.7 ps
    ECO: 102 nets over 250 ps of slew rerouted
    ECO: clock net net4376 at 348 ps of slew, buffered with 3 from (434, 313) to (642, 313)
    ECO: 55 nets in rebuilt chains
    repaired, estimated    slow setup WNS      4.6 TNS        0.0   hold WNS     20.9 ps
    ECO: 2282 nets touched, 27796 wires removed
    detailed route: 0 DRC markers, 0 antenna violations
    after, extracted       slow setup WNS    -12.4 TNS      -29.5   hold WNS     13.9 ps
    after, extracted       fast setup WNS    272.0 TNS        0.0   hold WNS     -4.9 ps
    ECO: 4 cells swapped to their threshold twin in 1 rounds
    ECO: 18 hold buffers on the extracted wires
    detailed route: 0 DRC markers, 0 antenna violations
    final, extracted       slow setup WNS      2.5 TNS        0.0   hold WNS     16.5 ps
    final, extracted       fast setup WNS    275.4 TNS        0.0   hold WNS      8.5 ps

The short on M6 that top-route-7's detailed route had left at u_channel3 is
not among the markers of the ECO's detailed routes, which both ended with 0.

The fix stage (top-fix-3) followed in the same ``make``, its routed part in
103 s (no partition pin to buffer) and its swaps in 74 s::

    pins buffered, extracted   slow setup WNS      0.7 TNS        0.0   hold WNS     16.5 ps
    fix: 3 cells swapped to their LVT twin for setup in 1 rounds, 0 kept for hold
    setup swaps                slow setup WNS     10.5 TNS        0.0   hold WNS     16.5 ps
    fix: u_channel1/ring_rst_n at 946.3 ps at SS
    fix: 4 cells swapped to their LVT twin on the reset paths
    final, extracted           slow setup WNS     10.5 TNS        0.0   hold WNS     16.5 ps
    final, extracted           fast setup WNS    273.7 TNS        0.0   hold WNS     10.6 ps

The other eleven reset pins lie between 423.1 and 902.9 ps at SS.

Sign-off of top-fix-3 in ``make signoff`` (e7dc78b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make`` ran the top's sign-off on top-fix-3. Its clocks check
failed on port skew::

    FAIL  clocks       14 of 16 items passed, 778 s
            fail port_skew/func/SS/core_clk: 0.086191 ns (at most 0.05555), g_channel[5].u_input_edge.in_valid$_SDFF_PN0_/CLK at 0.9743, mean 0.8881; 2 of 687 port registers over
            fail port_skew/func/TT/core_clk: 0.058769 ns (at most 0.05555), g_channel[5].u_input_edge.in_valid$_SDFF_PN0_/CLK at 0.7114, mean 0.6526; 2 of 687 port registers over

The two registers are the input edge valid registers of channels 4 and 5
(0.9742 and 0.9743 ns at SS). The other 24 checks that had ended by then
passed (lock, design, size, structure, placement, crossings, bench, equiv,
grid, parasitics, electrical, slack, corners, macros, power, coverage, lvs,
constrained, exceptions, sdc, routing, gatesim, rtl, ir). The
run was stopped before mutants and drc had ended, since the layout had to
change.

Both registers sit side by side at (345, 208) um, each behind a port leaf
buffer (``core_clk_port_leaf_52`` and ``_53``) that the tree stage's line-up
had given them, fed from ``clock_leaf_10_net``, whose driver stands 57 um
away at the end of a tree branch that runs east to x = 501 um and back. The
line-up had ended after its 12 rounds with port registers up to +90.4 ps of
the mean (``logs/cts.log``). At SS the branch reads::

    clkbuf_3_6_1_core_clk_regs/Y   820.8 ps  (54.1 fF, 85 ps edge)
    clock_leaf_10/Y                918.6 ps
    core_clk_port_leaf_53/Y        974.2 ps
    in_valid/CLK                   974.3 ps

The input path into channel 5's register met setup by 32.9 ps at SS in the
flow's view, so a move to an early net would cost setup there. The fix
stage's routed part now moves a port register that is later than the tree
stage's tolerance (2.5% of the period) onto its port leaf's input net and
takes the leaf out, where that net is not early by more than the tolerance
(429bbdc). ``make fix LEVEL=echo_tracker THREADS=8`` on top-eco-7 (top-fix-4)::

    fix: 694 core_clk port registers, mean clock arrival 896.0 ps at SS, tolerance 27.8 ps
    fix: g_channel\[4\].u_input_edge.in_valid$_SDFF_PN0_ at +78.1 ps moved from core_clk_port_leaf_52 onto clock_leaf_10_net (its input at +33.0 ps)
    fix: g_channel\[5\].u_input_edge.in_valid$_SDFF_PN0_ at +78.2 ps moved from core_clk_port_leaf_53 onto clock_leaf_10_net (its input at +33.0 ps)
    fix: 1 nets routed, 0 DRC markers, 0 antenna violations
    pins buffered, extracted   slow setup WNS     -2.2 TNS       -2.2   hold WNS     16.8 ps
    fix: 4 cells swapped to their LVT twin for setup in 1 rounds, 0 kept for hold
    final, extracted           slow setup WNS     10.3 TNS        0.0   hold WNS     16.8 ps
    final, extracted           fast setup WNS    266.5 TNS        0.0   hold WNS     10.1 ps

The flow's own count of port registers (694) takes in the core reset's
first synchronizer stage, which sign-off does not count (687). That stage
(+60.4 ps) and the 48 output registers of channel 5 (+40.4 to +41.6 ps) are
later than the tolerance but behind no port leaf of their own, and are left;
all lie within sign-off's limit in its run on top-fix-3, which named only
the two valid registers.

Sign-off runs on top-fix-4 (429bbdc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--record`` found
every stage up to date and ran the partition's sign-off again (SIGNOFF PASS
echo_channel, p8's figures), then the top's. Beside it, ``signoff run
signoff/echo_tracker.toml -D build=build -D stage=6_fix --out
build/signoff/echo_tracker_fix4 -j 6`` started while the partition's run was
still writing its report. Results when both were stopped:

* The separate run passed lock, design, size, structure, equiv, grid, macros,
  placement, bench, crossings, parasitics, electrical, slack, corners,
  coverage, clocks (16 of 16 items, port skew met), exceptions, constrained,
  sdc, lvs, gatesim, routing and rtl. Its power and ir checks stopped with
  ``error run: macro.report: there is no file
  build/signoff/echo_channel/report.json``, which the partition's run in
  ``make signoff`` had emptied.
* The top's run in ``make signoff`` had passed 25 checks when stopped: lock,
  design, size, structure, placement, equiv, grid, crossings, macros, bench,
  parasitics, electrical, corners, slack, coverage, power, lvs, constrained,
  clocks, exceptions, sdc, routing, gatesim, ir and rtl.
* Flat timing (``make signoff``'s own step) passed in the functional mode:
  setup +0.2 ps and hold +16.8 ps at SS, setup +264.3 ps and hold +9.7 ps at
  FF. The shift mode and the top's scan shift run had not ended.

Mutants and drc did not end in either run.

Sign-off of top-fix-4 (60ae785)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--record`` on a
clean checkout of 60ae785, build folder kept, found every stage of both levels
up to date and ran every sign-off step from the start, with nothing beside it.
It ended without an error after 93 minutes (05:29 to 07:02 UTC, 2026-12-28):

====================  ==========  =====================================================
step                  s           result
====================  ==========  =====================================================
partition sign-off    1,455       SIGNOFF PASS echo_channel, 28 checks (p8)
top sign-off          4,106       SIGNOFF PASS echo_tracker, 29 checks (top-fix-4)
flat timing           3,371       pass in both modes at SS and FF
scan shift            4,572       5 of 5 partition chains, 33 of 33 top chains
four-state reset      29          4 of 4
SLVT, Vt census       \-          pass; partition 93.1% RVT, top 86.6% (final netlists)
floorplan check       \-          pass at both levels
====================  ==========  =====================================================

The top's sign-off lines::

    PASS  clocks       16 of 16 items passed, 721 s
    PASS  power        4 of 4 items passed, 532 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 2143 s
    PASS  drc          3 of 3 items passed, 4093 s
    SIGNOFF PASS echo_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +10.3 ps at SS, hold +10.6 ps at FF, 366.9 mW at the workload, IR
drop VDD 1.24% (8.69 mV, in ``u_channel1``) and VSS 1.11% (7.78 mV, in
``u_channel5``), and 0 drc markers beyond the 17 rules that stock blocks
break too (585 of 2,924 windows). Flat timing at the balance point, in ps:

=============  ==============  ==============
mode, corner   setup           hold
=============  ==============  ==============
func, SS       +0.2            +16.8
func, FF       +264.3          +9.7
shift, SS      +4,678.3        +16.8
shift, FF      +5,233.8        +9.7
=============  ==============  ==============

``--record`` wrote both levels' figures to ``signoff.csv``. Top-fix-4 with p8
is signed off.
