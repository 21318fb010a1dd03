Clock tree and routing of the top
=================================

The top's clock tree feeds the six partitions' ``core_clk`` pins from a trunk
of repeaters along the middle channel. The tree builder makes the register
tree, the stage lines up the port registers with the mean arrival, and a
delay in front of each column lines its partitions up with the edge registers
that they exchange bins and records with. The scripts are
``flow/echo_tracker/cts.tcl``, ``route.tcl`` and ``eco.tcl`` with the top's
settings, and the shared finish stage and swap session. Three runs count.

=============  ==============  =======  ===========================================
run            folder          threads  inputs
=============  ==============  =======  ===========================================
top-route-1    build/topbe/d   4        trial: views of r2, an earlier
                                        ``cts.tcl``, ECO run by hand
top-route-2    build/top3      6        committed scripts of 691848e and dcc881d,
                                        views of r2, every stage by ``make``
top-route-3    build/top4      4        the scripts of d355ef9, views of the
                                        partition's eco-4, every stage by ``make``
top-route-4    build           8        the scripts of a4fa5dd, views of p5, every
                                        stage by ``make`` up to its final database
=============  ==============  =======  ===========================================

top-route-1 (trial)
-------------------

::

    make place cts route finish LEVEL=echo_tracker BUILD_ROOT=build/topbe/d THREADS=4
    LEVEL=echo_tracker BUILD=build/topbe/d/echo_tracker PLATFORM=build/platform \
        openroad -no_init -threads 4 -exit flow/echo_tracker/eco.tcl

The clock tree stage ran with a ``cts.tcl`` that was changed afterwards, so
the run cannot be made again from the files. It inserted 5,387 hold buffers
in the clock tree stage and 1,680 at global route. Global routing had no
overflow, and detailed routing and the ECO each left 0 DRC markers. Routing
took 2:01:00 (detailed routing 1:29:31, 16.1 GB) and the ECO 1:25:21.

==============================  =========  =========  ========  ========
stage                           SS setup   SS TNS     SS hold   FF hold
                                (ps)       (ns)       (ps)      (ps)
==============================  =========  =========  ========  ========
clock tree, legalized           +14.5      0          +16.7     +14.4
global route, repaired          -615.2     -4.40      +33.9     +13.9
final, extracted                -371.9     -3.56      -5.1      -25.4
ECO, extracted                  -151.6     -0.63      +34.6     +1.2
==============================  =========  =========  ========  ========

top-route-2 (stopped)
---------------------

::

    make synth floorplan pdn place cts route finish eco LEVEL=echo_tracker BUILD_ROOT=build/top3 THREADS=6

The stages took 1:31 (floorplan), 2:14 (grid), 3:59 (placement) and 13:14
(clock tree). The clock tree stage inserted 7,718 hold buffers (BUFx2), and
setup fell from +16.8 to -51.6 ps when they were legalized. The first routing
attempt needed 45 extra iterations to clear the overflow of its first global
route and then stopped in the hold repair's incremental routes::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The second attempt was stopped by hand at 04:11 after 1:44:31, in its
resistance-aware global route, at extra iteration 69 of 100. All 157
congested gcells of its report lie in the middle channel (y 200 to 220 um),
at its west end (x 0 to 40 um, the edge stages of channels 0 and 1) and where
the first column channel crosses it (x 180 to 210 um), where the edge stages
took the hold buffers of the partitions' outputs (below).

=====================================  =========  =========  ========  ========
stage                                  SS setup   SS TNS     SS hold   FF hold
                                       (ps)       (ns)       (ps)      (ps)
=====================================  =========  =========  ========  ========
clock tree, legalized (estimates)      -51.6      -0.63      +16.7     +15.0
global route, ordinary                 -1,239.7   -9.87      -222.0    -244.1
global route, repaired                 -2,011.0   -11.10     +16.7     -127.3
=====================================  =========  =========  ========  ========

Where the hold buffers went
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We took the 7,718 buffers out of a copy of top-route-2's ``5_cts.odb`` and
timed it on placement estimates, the parasitics that the stage repaired on.
936 endpoints missed hold at SS (worst -162.7 ps) and 985 at FF (-127.9 ps):

======================================================  =========  ========  ========
paths                                                   endpoints  worst SS  worst FF
                                                        (FF)       (ps)      (ps)
======================================================  =========  ========  ========
partition outputs to the middle channel's edge stages   483        -162.7    -115.0
west pins to the pin stage                              411        -147.5    -127.9
shift paths between top registers (SI pins)             82         -155.8    -111.0
functional paths inside the top                         9          -56.4     -66.5
======================================================  =========  ========  ========

Of the partition outputs, 240 were ``stat_data`` bits and 192 ``out_i`` and
``out_q`` bits. Of the west pins, channel 5 alone missed by 128 ps at FF, the
others by 37 to 45 ps.

The partitions were clocked early against their edge registers. At FF the
trunk reached the partitions' ``core_clk`` pins at 222 to 237 ps, while the
middle channel's gated edge registers sat at 574 to 605 ps, behind a register
tree whose mean arrival was 543 ps (918 ps at SS). The old line-up had put
each column at the registers' mean, at SS only, and it had taken the view's
``max_clock_tree_path`` (281 ps at FF, 450 ps at SS) for the partition's
registers. That figure is the latest sink, an SRAM clock pin (295 ps at FF in
r2's extracted timing), while r2's ``out_i[0]`` register is clocked at 197 to
230 ps.

The fast view itself is sound. Its clock-to-output (280 to 511 ps) and input
hold (102 to 152 ps) are 0.5 to 0.65 times the slow view's, as the corners'
cells are, and its ``out_i[0]`` arc (284.6 ps at 1.44 fF) lies between r2's
extracted early and late arrivals at FF (259.9 and 303.3 ps).

The port misses come from the tree's depth. The input budget's -min 0 counts
from the mean register, and with 5% early and late derates and no common
clock path credited to the reference pin, every pin register pays about a
tenth of its insertion delay (about 90 ps at SS).

The ordinary global route took the clock nets down to M2 and M3. Its guides
for the clock nets held 19,516 um on M2 and M3 and 629 um on M6 and M7,
against 9,881 and 18,744 um in a resistance-aware route of the same tree,
although the clock's layers are set to M4 to M7. The -222 ps at SS were 20
``ring_clk`` endpoints in the ring controller (``u_control.stats_ring`` to
``u_control.u_node.byte_hold``).

Fixes
~~~~~

* The column line-up now times the partition boundary through the views:
  delay goes in front of a column until the worst hold slack of the paths out
  of its partitions equals that of the paths into them, at either corner,
  while setup at the outputs keeps 100 ps. The boundary check stops the stage
  when it finds no timed path (tried on an instance without partition pins,
  which ended in ``STA-0511``).
* Hold repair in all three stages may use the kit's HB1xp67 to HB4xp67 delay
  cells, which give 2.6 times the delay of a BUFx2 at FF for 1.4 times its
  area.
* The routing stage's first global route weighs resistance, as the clock tree
  stage's does, and clears the option for the repairs' incremental routes.

Repair on a fresh resistance-aware global route in the clock tree stage was
tried too (``build/top4xb``). The resizer stopped with ``EST-0104``, so the
stage still repairs on placement estimates.

We first ran the new clock tree stage on top-route-2's placement with r2's
views (``build/top4xa``, 2 threads), which inserted 1,669 HB4xp67 cells, and
then judged the fixes at global route in top-route-3. Its first round found
the column boundaries at -282.1/+242.5, -199.8/+156.1 and -97.0/+71.9 ps
(hold out/in), and after four rounds and 30 delay buffers they stood at
+1.0/+43.5, +10.9/+11.3 and -3.0/+18.5 ps, with setup at the outputs 118 to
280 ps.

==========================================  ====================  ========================
figure                                      top-route-2           top-route-3
==========================================  ====================  ========================
clock tree stage hold cells                 7,718 BUFx2           1,685 HB4xp67
clock tree, legalized: SS setup, FF hold    -51.6, +15.0          -26.4, -22.3
first global route                          ordinary, 45 extra    by resistance, 41
                                            iterations            extra iterations
  SS setup (ps)                             -1,239.7              -323.7
  SS hold, FF hold (ps)                     -222.0, -244.1        -40.5, -88.9
hold cells added at global route            not finished          162
repaired: SS setup (ps)                     -2,011.0              -94.7
  SS hold, FF hold (ps)                     +16.7, -127.3         +27.6, +14.9
global route for the detailed router        stopped at            0 overflow after 18
                                            iteration 69          iterations, 751,863 um
  SS setup (ps)                             not reached           -93.9
  SS hold, FF hold (ps)                     not reached           +27.3, +13.8
==========================================  ====================  ========================

top-route-3
-----------

::

    make floorplan pdn place cts route finish eco LEVEL=echo_tracker BUILD_ROOT=build/top4 THREADS=4

The partition's views come from eco-4 (``build/eco4/echo_channel/6_eco.odb``
and its SPEF), written with ``flow/scripts/views.tcl`` one corner a session,
and its GDS with ``flow/scripts/stream_gds.py``. The eco-4 session had ended
with ``invalid command name "d"`` after writing its database, so its own view
step did not run. The LEF is byte-identical to r2's. Synthesis ran again,
because the RTL changed in 47f7c81 (partition modules only), and gave a
netlist byte-identical to top-route-2's. The partition's detailed routing
had finished before the top's began, with 41 GB available.

==========  =======  ==========================================================
stage       time     notes
==========  =======  ==========================================================
synthesis   0:24
floorplan   0:53
power grid  1:45
placement   2:53
clock tree  9:54     1,685 hold cells (HB4xp67), 30 column delay buffers
routing     1:30:58  162 hold cells, 112 repair buffers; detailed routing
                     1:05:47 (peak 16.9 GB), 0 DRC markers, 0 antenna
                     violations
finish      0:54     GDS 0:18
ECO         1:23:55  first session 1:22:00: 231 nets over 250 ps of slew
                     rerouted, 23 hold cells, 444 nets touched, 0 DRC
                     markers, 0 antenna violations; the swap session failed
==========  =======  ==========================================================

=====================================  =========  =========  ========  ========
stage                                  SS setup   SS TNS     SS hold   FF hold
                                       (ps)       (ns)       (ps)      (ps)
=====================================  =========  =========  ========  ========
clock tree, legalized (estimates)      -26.4      -0.14      +16.6     -22.3
global route by resistance             -323.7     -3.52      -40.5     -88.9
global route, repaired                 -94.7      -2.92      +27.6     +14.9
global route for the detailed router   -93.9      -3.02      +27.3     +13.8
final, extracted                       -200.8     -3.61      +0.5      -29.3
ECO, repaired (estimates)              -225.2     -0.58      +20.5     +15.1
ECO, extracted                         -176.6     -0.83      +19.9     +8.6
=====================================  =========  =========  ========  ========

The ECO's second session, the shared threshold swap, stopped on its own check
after its repair had also sized registers up::

    [INFO RSZ-0051] Resized 53 instances: 8 up, 0 up match, 0 down, 45 VT
    Error: eco_swap.tcl, 47 g_channel\[1\].record_data\[22\]$_DFF_P_ changed from SDFHx1_ASAP7_75t_R to SDFHx4_ASAP7_75t_R, which is not a threshold twin

So ``make eco`` failed, and ``6_eco.odb`` is the first session's database,
with no stamp. Its GDS was streamed by hand with ``stream_gds.py`` for the
sign-off trial, and the layout picture was made from it.

Both global routes ended without overflow, after 41 and 18 extra iterations.
The port line-up left 10 port registers stuck, the valid registers of the
input edge stages of channels 4 and 5 at +79.9 ps of the mean at SS.

The worst paths at SS, in the final database and after the ECO's first
session::

    6_final  g_channel[1].record_data[15] to g_channel[1].u_stats.field[15]   -200.8 ps
             launch clock 991.4 ps, capture 816.9 ps, QN slew 352.6 ps into 22.5 fF
    6_final  u_channel4 scan_out[3] to scan_out[23]                           -153.1 ps
    6_final  (FF hold) g_channel[1].u_stats.field[133] to figure_due          -29.3 ps
    6_eco    g_channel[1].record_data[22] to g_channel[1].u_stats.field[22]   -176.6 ps
    6_eco    u_control.u_status_crossing.snapshot[379] to scan_out[30]       -98.3 ps

The ECO left 57 pins over the 320 ps slew limit (``6_eco_electrical.rpt``,
worst ``wire1447/A`` 583.9 ps).

The sign-off trial on the final database (``build/signoff/top4-0``, stage
``6_final``, 2 jobs, with the configuration before ad27e4a) read::

    PASS  placement, grid, macros, parasitics, corners, routing, constrained, exceptions, sdc
    FAIL  crossings    reset/core_rst_n: core_rst_n reaches u_channel0.core_rst_n, which is no flip-flop, ... and 9 more
    OPEN  slack        setup/func/SS: -0.20083 ns, g_channel[1].record_data[15] to g_channel[1].u_stats.field[15]; 62 of 10200 endpoints miss
                       output_setup/func/SS: -0.16271 ns, u_channel4/scan_out[3] to scan_out[23]; 6 of 312
                       hold/func/FF: -0.02928 ns, g_channel[1].u_stats.fraction[35] to g_channel[5].record_valid/SI; 4 of 9841
    OPEN  clocks       port_skew/func/SS/core_clk: 78.6 ps (at most 55.6), g_channel[1].u_input_edge.in_valid; 4 of 687
    OPEN  electrical   slew/func/SS: 126 pins over; worst wire1447/A 0.6288 ns (at most 0.32)

Clock slew at the typical corner passed, which the leaf splits had aimed at.

The sign-off trial on the ECO's first-session database
(``build/signoff/top4-1``, stage ``6_eco``, 4 jobs) read::

    PASS  placement, crossings, grid, parasitics, macros, corners, constrained, exceptions, sdc, routing
    OPEN  slack        setup/func/SS: -0.17661 ns, g_channel[1].record_data[22] to g_channel[1].u_stats.field[22]; 9 of 10200 endpoints miss, by 0.6644 ns in all
                       output_setup/func/SS: -0.10713 ns, u_control.u_status_crossing.snapshot[379] to scan_out[30]; 2 of 312
    OPEN  clocks       port_skew/func/SS/core_clk: 0.071031 ns (at most 0.05555), g_channel[1].u_input_edge.in_valid; 4 of 687
                       port_skew/func/TT/core_clk: 0.057853 ns; 2 of 687
    OPEN  electrical   slew/func/SS: 57 pins over; worst wire1447/A 0.5839 ns (at most 0.32)
    figures: setup_slack_ns=-0.17661 hold_slack_ns=0.008347 wire_length_um=6.9138e+05
    SIGNOFF PARTIAL echo_tracker (not signed off): 10 passed; open: slack, clocks, electrical

Hold passes at every corner and in both modes.

Sign-off trials of top-route-3
------------------------------

Every check ran on top-route-3's ``6_final`` and its GDS, in three runs
(``signoff run signoff/echo_tracker.toml -D build=build/top4 -D
stage=6_final --only ...``, out folders ``build/signoff/top4-final``,
``top4-drc`` and ``top4-rest``), with eco-4's views and GDS inside and
eco-4's own sign-off subset as the partition's run. Bench, coverage and
mutants run on the RTL in CI::

    PASS  size, structure, placement, equiv, grid, parasitics, macros, corners,
          constrained, exceptions, sdc, power (367.3 mW), lvs, routing,
          ir (VDD 1.2437%, VSS 1.1134%), gatesim (20 of 20), drc (585 of 2,924
          windows), rtl, lock, design
    FAIL  slack        setup/func/SS -200.8 ps, g_channel[1].record_data[15] to
                       g_channel[1].u_stats.field[15], 62 of 10,200 endpoints;
                       output_setup/func/SS -162.7 ps, u_channel4/scan_out[3] to scan_out[23];
                       hold/func/FF -29.3 ps, 4 of 9,841 endpoints
    FAIL  clocks       port_skew/func/SS/core_clk 78.6 ps (at most 55.6),
                       g_channel[1].u_input_edge.in_valid, 4 of 687
    FAIL  electrical   slew/func/SS 126 pins over, worst wire1447/A 0.629 ns
    FAIL  crossings    core_rst_n and ring_rst_n reach the partitions' reset pins,
                       which are no flip-flops (passes with the partitions listed, below)
    FAIL  levels       the partition's run says FAIL
    ERROR goals, record  no bench figures in these runs

The check can't see the reset synchronizers inside a hardened partition, so
the top's configuration now lists the raw resets into the partitions as
checked there, with that reason. The partition's own crossings check proves
those chains. On the same database crossings then passed (``top4-cross``, 6
of 6 items, with the note that the entry is not verified).

Open items after top-route-3
----------------------------

* Setup at SS: channel 1's record edge registers are clocked 175 ps after
  the statistics registers that they feed in the east strip (991.4 against
  816.9 ps), and the scan path to ``scan_out[30]`` misses its 250 ps budget.
* Port skew: the valid registers of the input edge stages (4 of 687 port
  registers) sit 60 to 80 ps after the mean, and the port line-up finds no
  earlier net within reach for them.
* Data slew over 320 ps: 126 pins in the final database and 57 after the
  ECO's first session, most of them at the inputs of long-wire buffers.
* The swap session's repair sized registers up as well as swapping their
  threshold, which its twin check stopped (the first time that check was
  seen to fail, on ``g_channel[1].record_data[22]``, SDFHx1 to SDFHx4), so
  ``make eco`` failed and the ECO stage has no stamp. The session now skips
  the repair's last gasp and keeps each cell's footprint. Run again by hand
  on the ECO's first-session database (eight threads), it swapped 44 cells
  to their threshold twins and sized none, added no hold buffer and left 59
  nets to route. Its detailed routing had 1,771 markers after the first pass
  (22 minutes) and 835 at 70% of the second, and was stopped there for lack
  of time, so nothing was written.
* DRC, LVS and IR ran on ``6_final`` only (above), not on the ECO's database.

top-route-4
-----------

::

    make synth floorplan pdn place cts route finish LEVEL=echo_tracker THREADS=8

The scripts carry four fixes for top-route-3's misses, each judged on a
global-route trial with eco-4's views (``build/top5x``):

* The record edge registers join the port registers in the line-up with the
  mean clock arrival. In top-route-3 they sat on a branch with 14 of the tree
  builder's delay buffers, 65 to 175 ps after the statistics registers.
* The statistics bands run 5, 4, 3, 1, 0 and 2 from south to north, so that
  channels 1 and 0 lie level with the middle channel. Channel 1's band had
  been 58 to 101 um south of it, and the long-wire buffers of its record
  paths were legalized into the column channels.
* ``scan_out[30]`` moved to the ring pins, since chain 30 ends in the east
  strip.
* An ungated port register that finds no earlier clock net gets a leaf
  buffer of its own. The global-route estimates of M4, M6 and M7 use wire
  capacitance fitted to top-route-3's extracted nets (0.244 and 0.170 fF/um
  on M6 and M7, against the kit's 0.176 and 0.147), and slew is repaired
  again after the last global route.

On the trial, the record paths went from +139.9 to +242.8 ps at the last
global route, ``scan_out[30]`` from -13.5 to +95.9 ps, and the pins over the
slew limit from 56 to 2.

The partition's views come from p5's ECO first session, one corner a
session. The views of the signed-off p5 database give the same LEF, slow and
typical Liberty byte for byte, and the same fast Liberty but for the order of
two timing groups, so the top was not built again for them. Its GDS is p5's
signed-off GDS.

==========  =======  ==========================================================
stage       time     notes
==========  =======  ==========================================================
synthesis   0:30     netlist as in top-route-3
floorplan   1:02
power grid  1:49
placement   2:58
clock tree  12:06    146 hold cells, 41 column delay buffers, 53 port clock
                     inputs moved or delayed, port registers from -26.9 to
                     +27.8 ps of the mean, none stuck
routing     1:15:51  121 hold cells, 234 repair buffers, 0 overflow after 18
                     extra iterations (M2 25.5%, M3 23.8%); detailed routing
                     40:20 (peak 18.0 GB), 0 DRC markers, 0 antenna violations
finish               about 10 minutes, with the GDS
==========  =======  ==========================================================

=====================================  =========  =========  ========  ========
stage                                  SS setup   SS TNS     SS hold   FF hold
                                       (ps)       (ns)       (ps)      (ps)
=====================================  =========  =========  ========  ========
clock tree, legalized (estimates)      -19.0      -0.06      +16.8     -49.1
global route, repaired                 -100.0     -2.77      +38.6     +15.0
global route, slew repaired            -90.6      -2.68      +36.6     +6.9
final, extracted                       -203.3     -2.57      -5.6      -11.2
=====================================  =========  =========  ========  ========

The worst paths of the final database at SS are no longer register paths::

    u_channel4/scan_out[3] to scan_out[23]                        -203.3 ps
    u_channel5 to scan_out[28]                                    -147.0 ps
    u_control.u_status_crossing.snapshot[381] to scan_out[31]     -106.1 ps
    rx5_i[11] to g_channel[5].u_input_edge.in_data[51]             -79.9 ps

The path to ``scan_out[23]`` leaves the partition 526 ps after its clock pin
and then runs through six long-wire buffers, three of them BUFx24 cells of
180 to 200 ps each on about 55 fF, to the north edge. The ECO stage has not
run on this database.

Sign-off trial on the final database (``build/signoff/top5-final``, stage
``6_final``, eight jobs; drc, ir, power and the function checks left out)::

    PASS  placement, parasitics, grid, corners, crossings, macros, clocks
          (port skew met), constrained, exceptions, sdc
    OPEN  slack        setup/func/SS -71.3 ps, rx5_i[11] to
                       g_channel[5].u_input_edge.in_data[51], 45 of 10,200 endpoints;
                       output_setup/func/SS -211.8 ps, u_channel4/scan_out[3] to
                       scan_out[23], 3 of 312;
                       hold/func/FF -11.2 ps, g_channel[3].u_input_edge.out_valid
                       to u_channel3/rx_valid, 9 of 9,841
    OPEN  electrical   slew/func/SS 15 pins over, worst wire4038/A 0.458 ns


A second trial on the same database (``build/signoff/top5-rest``, ``--only
ir,power,drc,gatesim,equiv,rtl,size,structure``, 39 minutes) passes size,
structure, equiv, gatesim (20 of 20), power (367 mW, each partition at the
60.25 mW of p5's own run), rtl, ir (1.24% on VDD and on VSS, 8.7 mV) and drc
(585 of 2,924 windows).

The rewritten swap session was tried on a copy of the final database
(``build/top5swap``, four threads, stopped after the swaps). It swapped 92
cells to LVT in 7 rounds, which took setup at SS from -203.3 to -81.5 ps
(TNS -0.11 ns): only ``scan_out[23]`` (-81.5 ps) and ``scan_out[28]``
(-31.7 ps) still miss, and the ``rx5_i`` inputs meet. Hold at FF stays at
-11.2 ps, so the session's hold repair and the routing after it would run.
The first try of that repair stopped with DPL-0036 on cells next to fill,
and the session now takes the fill out first. Neither the ECO stage nor the
fixed session has run on this database.

top-route-5: the top again, on p6's views
------------------------------------------

``make signoff`` on a clean checkout of 0f200f0 made the top again from its
floorplan, since p6's slow and fast Liberty views differ from p5's. The
top's scripts up to the final database are those of top-route-4 (a4fa5dd);
synthesis was up to date. Eight threads: placement 3 minutes, clock tree 10,
routing 73 (detailed routing 40, peak 18.2 GB), final database and GDS 2::

    clock tree, legalized    slow setup WNS   -18.2 ps               fast hold WNS  -49.1 ps
    global route             slow setup WNS  -524.9 ps               fast hold WNS -111.5 ps
    global route, repaired   slow setup WNS   -99.7 ps               fast hold WNS  +15.0 ps
    global route, slew rep.  slow setup WNS   -98.3 ps TNS -2.68 ns  fast hold WNS   +7.7 ps
    detailed route: 0 DRC markers, 0 antenna violations; global route 0 overflow
    final, extracted         slow setup WNS  -150.6 ps TNS -1.86 ns  hold WNS -20.0 ps (SS), -19.5 ps (FF)

The worst paths of the final database at SS are the same kinds as on
top-route-4: ``u_channel4`` to ``scan_out[23]`` (-150.6 ps), ``u_channel5``
to ``scan_out[28]`` (-97.2 ps), the status snapshot to ``scan_out[31]``
(-90.1 ps) and the ``rx5_i`` and ``rx5_q`` inputs into channel 5's input
edge (-65.1 ps). The flow's own slew report has 14 pins over 320 ps, worst
``wire4038/A`` at 496 ps, again the long register-tree net from the clock
tree stage.

top-route-6: the top on p7's views, not finished
------------------------------------------------

p7's Liberty views differ from p6's (new timing, and the input pins'
``max_transition``), so ``make signoff`` on a clean checkout of 3f06694 made
the top again from its floorplan, eight threads: floorplan 1 minute, power
grid 2, placement 3, clock tree 11. The clock tree stage reads as on
top-route-5::

    legalized              slow setup WNS    -18.8 TNS     -60.5   hold WNS   22.6 ps
    legalized              fast setup WNS   +243.8 TNS       0.0   hold WNS  -49.1 ps

The routing stage stopped in its first design repair, on global-route
parasitics, ten minutes in::

    [ERROR GRT-0183] Net net3687: heap underflow during 3D maze routing.
    Error: route.tcl, 55 GRT-0183

``net3687`` joins two long-wire buffers of the ring controller's path from
``u_control.u_node.byte_hold[2]`` in the east strip, below the keep-out, to
``ring_out`` at the north edge (``wire3690`` at 644.6, 342.1 um to
``wire3689`` at 577.0, 416.3 um). Between those strips a route can cross
only upright on M7 over ``u_channel4``, whose east edge abuts the keep-out.
The same repair run again in a session of its own stopped the same way, with
and without ``grt::set_allow_congestion``. Three ways round it were tried:

* Repair on global-route parasitics (3f06694): stops with GRT-0183, and the
  stage fails.
* Repair on placement estimates inside one incremental route (5014f38):
  setup at SS -525.4 ps after it, then -1,442.6 ps after the slew repair.
  Stopped in detailed routing.
* The 20 buffer-driven nets beside the keep-out held, repair on global-route
  parasitics (f7d27e1): -380.8 ps after it, then -1,336.2 ps after the second
  full route. Stopped in detailed routing.

On top-route-5 the same repair had taken setup from -524.9 to -99.7 ps. The
worst path before it is the status snapshot into ``scan_out[30]``: the
snapshot register in the east strip drives 156 fF with an 852 ps edge, and
the long-wire buffer after it takes 982 ps. Both runs that got past the
repair were stopped once their global routes read worse than -1 ns, since no
ECO round closes that. In a session of its own with the nets held, the worst
paths at the second full global route are all held nets, each a long-wire
buffer driving a detour of about 130 fF that only their repair would split::

    path                            driver on the detour       next buffer's delay   slack
    snapshot[381] to scan_out[31]   wire2618 (BUFx12f), 139 fF   1,797 ps          -1,336.2 ps
    scan_in[22] to u_channel4       wire4174 (BUFx10), 127 fF      636 ps            -293.2 ps
    scan_in[23] to u_channel4       wire4171 (BUFx12f), 132 fF     602 ps            -241.6 ps

Holding those nets only moves the miss, so the cause is the placement's
long-wire buffers, which lie on the straight line between the strips. A
trial session on the same clock tree database took out the long-wire
buffers of every net between the east strip below the keep-out and the north
strip (38 of them) before the first global route, so that the repair buffers
those nets along their routes. The repair then ran on global-route
parasitics without GRT-0183 (175 buffers in 102 nets)::

    global route                 slow setup WNS  -317.3 TNS -3353.0   hold WNS  -56.9 ps
    repaired                     slow setup WNS   -99.8 TNS -2763.0   hold WNS  -56.9 ps
    repaired                     fast setup WNS  +262.2 TNS     0.0   hold WNS -111.4 ps

The hold figures are from before the hold repair, which the trial did not
run. The routing stage now does the same (526f31e). ``make eco
LEVEL=echo_tracker THREADS=8`` on a clean checkout of that commit made the
routing stage on the clock tree database above in 4,232 s (detailed routing
about 40 minutes, 0 overflow), and the final database and GDS in 65 s::

    long-wire buffers beside the keep-out taken out: 38
    global route, repaired       slow setup WNS   -99.8 TNS -2763.0   hold WNS  36.1 ps
    global route, repaired       fast setup WNS  +262.2 TNS     0.0   hold WNS  15.0 ps
    global route, slew repaired  slow setup WNS   -99.7 TNS -2718.9   hold WNS  39.7 ps
    global route, slew repaired  fast setup WNS  +254.9 TNS     0.0   hold WNS   8.9 ps
    detailed route: 0 DRC markers, 0 antenna violations
    detailed route, extracted    slow setup WNS   -79.4 TNS -2007.0   hold WNS   7.3 ps
    detailed route, extracted    fast setup WNS  +276.7 TNS     0.0   hold WNS -29.7 ps

Against top-route-5 (-150.6 ps at SS, -19.5 ps of hold at FF), setup is
71 ps better and hold at FF 10 ps worse, both for the ECO stage to close. The
ECO stage was started on this database by the same ``make`` and had not
finished when this record was written, so the top on p7's views has no
sign-off run yet. The top on p7's views has no routed database yet, and
the die with p7 inside is not signed off.

top-route-7: the top on p8's views
----------------------------------

The top was made again on p8's views (the partition of the RTL with the
status crossing's reset, ``runs/status_reset.rst``) by ``make signoff
THREADS=8`` on e7dc78b, with the routing stage of 526f31e unchanged. Floorplan,
grid and placement took 52, 101 and 147 s, the clock tree 687 s. The tree
stage read::

    clock tree, no repair  slow setup WNS   -168.9 TNS     -851.8   hold WNS   -183.2 ps
    setup repaired         slow setup WNS      1.3 TNS        0.0   hold WNS   -183.2 ps
    hold repaired          fast setup WNS    242.1 TNS        0.0   hold WNS    -30.9 ps
    legalized              slow setup WNS    -17.0 TNS      -51.5   hold WNS     27.2 ps
    legalized              fast setup WNS    242.8 TNS        0.0   hold WNS    -27.5 ps

Routing took 5,949 s (0 overflow at global route) and the final database 62 s::

    long-wire buffers beside the keep-out taken out: 38
    global route                 slow setup WNS   -332.5 TNS -2956.9   hold WNS  -56.0 ps
    global route, repaired       slow setup WNS    -85.3 TNS -2127.8   hold WNS   35.2 ps
    global route, repaired       fast setup WNS   +296.4 TNS     0.0   hold WNS   11.7 ps
    global route, slew repaired  slow setup WNS    -83.2 TNS -2093.3   hold WNS   32.3 ps
    detailed route: 1 DRC marker (a short on M6 at u_channel3), 0 antenna violations
    detailed route, extracted    slow setup WNS    -92.6 TNS -2720.3   hold WNS   20.9 ps
    detailed route, extracted    fast setup WNS   +266.5 TNS     0.0   hold WNS    6.8 ps

Against top-route-6 on p7's views (-79.4 ps at SS, -29.7 ps of hold at FF),
setup is 13 ps worse and hold at FF 37 ps better. Both detailed routes of
the ECO stage that followed ended with no DRC marker (top-eco-7,
``runs/top_eco.rst``).
