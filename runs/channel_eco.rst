ECO of the partition
====================

The ECO stage (``flow/scripts/eco.tcl``) takes the routed partition of run r2
(``6_final``) with its extracted parasitics and fixes what routing left: the
slow clock pins, the data slew, setup and hold. It works on a copy of r2's
final database and SPEF in ``build/peco``, started by hand with the stage's
environment (``LEVEL=echo_channel BUILD=build/peco/echo_channel THREADS=8
openroad -no_init -threads 8 -exit flow/scripts/eco.tcl``), because r2's
stamps predate the fixed core height and make would rebuild the partition.

Before the ECO (r2, extracted)::

    slow setup WNS    -22.4 TNS   -883.8   hold WNS   27.8 ps
    fast setup WNS   +241.2 TNS      0.0   hold WNS   -5.1 ps

The repair is the same in every attempt. Five loads move to clock leaves of
their own (the SRAM clock buffers that hung on register leaves, and the two
register pins over the clock slew limit, ``u_pipeline.index[17]`` at 89.3 ps
and ``out_sym_start`` at 64.5 ps at SS). ``repair_design`` with a 3% slew
margin adds 9 buffers on 7 nets, setup is repaired by sizing, threshold swaps
and pin swaps, and hold by about 90 buffers.

Routing the repair
------------------

=====================================  ===========================================
attempt                                result
=====================================  ===========================================
eco-1: reroute only the 921 nets that  the router stopped twice at pins of
the repair touched                     untouched flops without an access point
                                       (DRT-1231, ``u_update.h_i_step_c16[11]/SE``,
                                       then ``u_update.p12p[122]/SI``); with those
                                       nets rerouted too, 386 markers stayed through
                                       64 passes; 1 h 21 min, nothing written
eco-2: reroute every signal and clock  0 DRC markers after 7 passes; extracted SS
net from new global routes             setup -25.2 ps, FF hold -23.2 ps (TNS
                                       -275 ps); the threshold-swap pass then
                                       stopped on EST-0104, nothing written
eco-3: reroute every signal net and    0 DRC markers, setup met after the
the clock nets that the ECO changed    threshold swaps, FF hold -12.6 ps (below)
=====================================  ===========================================

The setup repair before routing keeps a 10 ps margin (``eco_setup_margin``)
for the new wires. After extraction, setup misses are taken by RVT to LVT
swaps alone, which leave the layout as it is.

eco-3
-----

The run took 1 h 22 min on eight threads, 1 h 10 min of it in detailed
routing (peak 29.6 GB), while the top's routing ran beside it. Of 84,520
nets, 83,289 were routed again, all but the clock nets that the ECO left
alone::

    before, extracted      slow setup WNS  -22.4 TNS -883.8   hold WNS  27.8 ps
    before, extracted      fast setup WNS +241.2 TNS    0.0   hold WNS  -5.1 ps
    repaired, estimated    slow setup WNS  +10.1 TNS    0.0   hold WNS  31.5 ps
    repaired, estimated    fast setup WNS +241.2 TNS    0.0   hold WNS  15.0 ps
    ECO: 612 cells new, resized or moved, 83289 nets routed again
    detailed route: 0 DRC markers, 0 antenna violations
    routed, extracted      slow setup WNS  -15.2 TNS -157.4   hold WNS  31.2 ps
    routed, extracted      fast setup WNS +241.7 TNS    0.0   hold WNS -12.6 ps
    ECO: 19 cells swapped to their threshold twin after extraction
    after, extracted       slow setup WNS   +0.9 TNS    0.0   hold WNS  31.2 ps
    after, extracted       fast setup WNS +241.7 TNS    0.0   hold WNS -12.6 ps

=====================================  ========  ========
extracted                              r2        eco-3
=====================================  ========  ========
setup WNS at SS (ps)                   -22.4     +0.9
setup TNS at SS (ps)                   -884      0
hold WNS at FF (ps)                    -5.1      -12.6
hold TNS at FF (ps)                    -5.8      -78.2
detailed-route markers                 0         0
slew violators (stage's own report)    not run   0
=====================================  ========  ========

Setup, the slow clock pins and the data slew are taken, but hold at FF is
worse. Every hold miss is a write data pin of bank 3, for example::

    u_state_bank.write_word_c18[28]/CLK    clock arrival 220.2 ps
    g_bank[3].u_sram.u_ram/clk             clock arrival 310.7 ps, hold 50.0 ps
    wd_in[28] data arrival 333.4 ps, required 345.9 ps      -12.6 ps

The bank's clock comes 90 ps after the register's at FF, and the 50 ps hold
of the SRAM leaves no room. The hold repair met these pins with 15 ps of margin
on placement estimates, and the new wires to the pin channel took more than
that. Moving the SRAM clock buffers to leaves of their own changed the banks'
arrival too (FF hold went from -5.1 to -8.7 ps before any repair). A hold
margin sized for the SRAM pins, or delay cells placed next to them after
routing, is the next step. It has not been run.

Sign-off on eco-3
-----------------

Every check on eco-3's database and GDS (``signoff run
signoff/echo_channel.toml -D build=build/peco -D stage=6_eco -j 8``, with
r2's synthesis netlist beside it)::

    PASS  lock, design, bench, size, placement, structure, coverage, grid, macros,
          equiv, crossings, electrical, corners, exceptions, constrained, clocks,
          sdc, gatesim (20 of 20), power, mutants, ir
    FAIL  lvs          7 database shapes missing from the GDS; 112 of 84,869 nets open
    FAIL  parasitics   112 loaded nets without parasitics
    FAIL  slack        hold/func/FF and hold/shift/FF -12.6 ps, 19 of 15,822 endpoints
    FAIL  routing      112 opens; 22,571 M2 minimum-area and 4,130 corner-spacing
                       markers, a few end-of-line and spacing markers on M3 to M6
    FAIL  drc          V1.M2.EN.2 28,191, M3.S.6 1,175, M2.S.6 250 and a few more
    FAIL  rtl          146 of 7,608 registers' next states differ (as on r2)
    N/A   antenna, levels, rebuilt, frozen

The stage has two faults, and both are in the script, not in the design:

* The stage wrote its database again after extraction, and extraction drops
  the detailed router's patches. The routing and drc markers (minimum area on
  M2, via enclosure by M2, corner spacing) are the missing patches. r2, whose
  database was written ahead of extraction, had none.
* The threshold-swap pass after extraction took the wires off 112 nets, those
  of every cell that the resizer tried, although only 19 cells changed. The
  stage's check for unrouted nets ran before that pass.

The stage now writes its database ahead of extraction, and the swap pass has
moved to a second session (``flow/scripts/eco_swap.tcl``) that reads that
database and its SPEF, routes whatever the swaps unrouted, and again writes
ahead of extraction. Neither change has run yet. The sign-off items that read
only the netlist (gatesim, equiv, rtl, structure, crossings, power) hold for
the netlist of eco-3, which the fix leaves as it is. The scan shift
simulation of eco-3's netlist passes 5 of 5 chains.

A first try at routing the 112 nets on eco-3's saved database (the draft of
the second session, four threads) was stopped after 31 minutes, still in the
router's first pass at 29.5 GB, since that database already lacked the patches.

Because of these faults, eco-3 is not the final partition.

eco-4
-----

eco-4 ran the fixed first session on a fresh copy of r2 in ``build/eco4``
(eight threads, 1 h 16 min, peak 30.1 GB). For the hold repair alone, the
SRAM clock pins carried 30 ps of hold uncertainty on top of the SDC's 8 ps,
to cover what eco-3 lost on rerouting (``sram_hold_margin``, now in
``flow/echo_channel/eco_settings.tcl``, which only the ECO stage reads)::

    repaired, estimated    slow setup WNS  +10.1 TNS    0.0   hold WNS  31.5 ps
    repaired, estimated    fast setup WNS +241.2 TNS    0.0   hold WNS  15.0 ps
    ECO: 653 cells new, resized or moved, 83289 nets routed again
    detailed route: 0 DRC markers, 0 antenna violations
    routed, extracted      slow setup WNS  -15.3 TNS -192.4   hold WNS  28.7 ps
    routed, extracted      fast setup WNS +241.9 TNS    0.0   hold WNS -11.2 ps

The extra margin did not help. The worst pin is again a write data pin of
bank 3, behind two of the new hold buffers::

    u_state_bank.write_word_c18[88]/CLK      clock arrival 221.6 ps at FF
    sram_clock_buffer_3/Y                    229.5 ps
    g_bank[3].u_sram.u_ram/clk               315.8 ps (86.3 ps of wire), hold 50.0 ps
    wd_in[88] data arrival 339.9 ps, required 351.1 ps       -11.2 ps

The extra uncertainty had no visible effect in this session. The hold
repair's worst endpoint before repair was -8.7 ps (``out_q[3]/SI``), where
the bank 3 pins should have stood near -35 ps, and it added 92 hold buffers
against eco-3's 91. The same commands on r2's database in a session of their
own did move those pins by 30 ps (``wd_in[88]`` from +12.2 to -17.8 ps at
FF). Why they did not act here is not known. Either way, placement estimates
near the SRAM pins can't carry this repair. Hold is therefore repaired once more in
the second session, on the extracted wires, where the estimate only covers
the new buffers' short nets. The session stopped with an error in
``report_design_area`` after it had written every output. The script now
ends after its report and no longer defines a proc named ``report_slack``,
which shadowed the timer's command of that name.

The second session, up to its routing, was tried on eco-4's database in a
scratch folder. Its first threshold swap crashed in the global router's net
callback, so the session now sets up the global router first, as the first
session does. Then::

    ECO: 23 cells swapped to their threshold twin
    ECO: 71 hold buffers on the extracted wires
    ECO: 216 nets without wires after the threshold swaps and hold buffers
    slow setup WNS +1.8 ps   fast hold WNS +9.2 ps (new nets estimated)

The routing of those nets and the extraction after it were not run on eco-4:
the detailed-routing slots (30 GB each on this machine) went to the
partition built from the changed RTL, which uses the same scripts. eco-4's
first-session database is not a final partition. Its views, written one
corner per session with the SPEF read ahead of the SDC, serve the top's
trials. They give the ``rx_valid`` input a hold constraint of 132.2 ps at FF,
against 106.5 ps in r2's views.

Sign-off on eco-4's first session
---------------------------------

The layout and timing checks on eco-4's first-session database and its GDS
(``signoff run signoff/echo_channel.toml --only routing,drc,lvs,parasitics,
power,ir,slack,clocks,electrical -D build=build/eco4 -D stage=6_eco -j 6``,
out folder ``build/signoff/eco4``)::

    PASS  drc, lvs, parasitics (their only item was the eco-3 pending row; drc on
          84 of the 420 windows that sign-off draws)
    PASS  electrical, clocks, power (60.3 mW), ir (VDD 0.316%, VSS 0.281%)
    FAIL  routing   rules/Metal_Spacing/M5: 8, net8466 and sram_clock_5 at 133.284 181.344 um
                    and 7 more, all on sram_clock_5
    FAIL  slack     setup/func/SS -15.3 ps, 29 of 16,020 endpoints
                    hold/func/FF and hold/shift/FF -11.2 ps, 12 of 15,822 endpoints

So the database written ahead of extraction keeps the router's patches, and
nothing is left unrouted. The 8 routing markers lie along the bank 5 SRAM's
clock net, which has a wide non-default rule and kept its wires, next to
data nets that the ECO routed again. The router held them to the rule's
spacing, and sign-off holds them to the LEF's. The slack misses are those of
the first session alone, before the threshold swaps and the hold repair on
extracted wires of the second session.

p5: the changed RTL
-------------------

The ECO stage ran by ``make eco LEVEL=echo_channel THREADS=8`` on route-3's
final database (``channel_route.rst``), at commit ddbfac8. Its first session
took 68 minutes, 58 of them in detailed routing (peak 29.8 GB)::

    before, extracted      slow setup WNS  -28.7 TNS -732.1   hold WNS  28.7 ps
    before, extracted      fast setup WNS +241.4 TNS    0.0   hold WNS   7.3 ps
    repaired, estimated    slow setup WNS   +0.5 TNS    0.0   hold WNS  28.7 ps
    repaired, estimated    fast setup WNS +241.4 TNS    0.0   hold WNS  15.0 ps
    ECO: 692 cells new, resized or moved, 83510 nets routed again
    detailed route: 0 DRC markers, 0 antenna violations
    routed, extracted      slow setup WNS  -15.7 TNS -118.8   hold WNS  29.8 ps
    routed, extracted      fast setup WNS +241.2 TNS    0.0   hold WNS   3.6 ps

The repair sized 97 cells up, swapped 190 to LVT and added 9 slew buffers
and 48 hold buffers. Five clock loads moved to leaves of their own. Hold at
the SRAM write pins, which eco-3 and eco-4 missed, is met.

The second session of that commit swapped 14 cells through the resizer and,
with its hold margin of 10 ps over the +3.6 ps that it read, added 15 hold
buffers. Its detailed route of the whole block, started because guides
remained on every net, then stopped in the third pass (178 markers left)::

    [ERROR DRT-1231] Pin u_update.p22p\[169\]$_DFF_P_/SE does not have access point

So ``make eco`` failed after the first session, and the stage has no stamp.
The second session was rewritten (commit 92ce243). It now swaps cells to
their LVT twins in place with ``replace_cell``, one cell per failing path and
round, the slowest RVT cell on each path, so every wire stays. It repairs hold
only where hold misses, and reads the SDC after the SPEF. Read before the
SPEF, the SDC took a port reference register that left ``rx_valid`` at
-3.1 ps of hold at FF, where sign-off found +3.6 ps. The new session ran by
hand on the first session's database (``build/p5swap``, four threads,
3 min 37 s)::

    ECO: 21 cells swapped to their threshold twin in 2 rounds
    worst hold after the threshold swaps: 3.6 ps
    ECO: 0 hold buffers on the extracted wires
    ECO: 0 nets to route after the threshold swaps and hold buffers
    final, extracted       slow setup WNS   +0.4 TNS    0.0   hold WNS  29.8 ps
    final, extracted       fast setup WNS +246.7 TNS    0.0   hold WNS   3.6 ps

Its views are those of the first session, apart from the order of two
timing groups in the fast Liberty (same values). Its database, SPEF and GDS
now stand in ``build/echo_channel`` as ``6_eco``, and the GDS in the views
folder.

Sign-off on p5
--------------

``signoff run signoff/echo_channel.toml -D build=build/p5swap -D stage=6_eco
--out build/signoff/echo_channel -j 6 --record`` (20 minutes)::

    PASS  lock, design, placement, size, structure, grid, equiv, rtl, lvs,
          crossings, parasitics, electrical, slack, corners, coverage, bench,
          macros, routing, constrained, clocks, exceptions, sdc, power (60.2 mW),
          gatesim (20 of 20), ir, mutants, drc (84 of 420 windows), goals
    N/A   levels, frozen, antenna, rebuilt, faults, record
    figures: setup_slack_ns=0.000375 hold_slack_ns=0.003648 wire_length_um=505635
    SIGNOFF PASS echo_channel: 28 passed

The run wrote ``runs/signoff.csv``. The same checks on the first session's
database alone, in the same out folder before it, failed only setup at
SS, -15.7 ps at 20 endpoints. The partition was made by ``make`` up to the
first session of its ECO stage, and its second session was run by hand. A
``make eco`` will run both sessions again, since the stage has no stamp.

p6: the stage by make
---------------------

``make signoff`` on a clean checkout of 0f200f0 (the build folder kept)
made the partition's ECO stage by ``make``, both sessions, since p5's stage
had no stamp. The first session's SDC now follows the SPEF, which p5's first
session had not yet done. Stages up to the final database were up to date
(route-3). The stage took 72 minutes at eight threads, and the views four
more::

    before, extracted      slow setup WNS  -28.7 TNS -732.1   hold WNS  28.7 ps
    before, extracted      fast setup WNS +247.4 TNS    0.0   hold WNS   7.3 ps
    repaired, estimated    slow setup WNS   +0.5 TNS    0.0   hold WNS  28.7 ps
    ECO: 693 cells new, resized or moved, 83510 nets routed again
    detailed route: 0 DRC markers, 0 antenna violations
    routed, extracted      slow setup WNS  -19.4 TNS  -93.4   hold WNS  29.0 ps
    routed, extracted      fast setup WNS +247.9 TNS    0.0   hold WNS   5.0 ps
    ECO: 22 cells swapped to their threshold twin in 2 rounds
    ECO: 0 hold buffers on the extracted wires
    ECO: 0 nets to route after the threshold swaps and hold buffers
    final, extracted       slow setup WNS   +0.7 TNS    0.0   hold WNS  29.0 ps
    final, extracted       fast setup WNS +246.3 TNS    0.0   hold WNS   5.0 ps

The LEF view is the same as p5's; the slow and fast Liberty views differ, so
the top was made again from its floorplan in the same run.

Sign-off on p6, in the same ``make signoff`` (``signoff run
signoff/echo_channel.toml -D build=build -D stage=6_eco --record -j 6``,
19 minutes beside the top's build)::

    PASS  lock, design, size, placement, structure, grid, bench, crossings,
          coverage, lvs, equiv, parasitics, electrical, slack, corners, macros,
          constrained, clocks, exceptions, sdc, rtl, routing, power (60.25 mW),
          gatesim (20 of 20), ir (VDD 0.316%, VSS 0.281%), mutants, drc, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.000673 hold_slack_ns=0.004956 wire_length_um=505621
    SIGNOFF PASS echo_channel: 28 passed

Worst setup is u_update.p11_c17[7] at SS, worst hold bank 3's SRAM write data
(wd_in[65]) at FF; the worst data slew is 0.302 ns at place8778/A (limit 0.32). p6
is now the partition in ``build/echo_channel``; p5's outputs were kept apart
and are not used by the top.


p7: estimates for the split clock nets
--------------------------------------

The ECO's first session splits slow clock leaves (five split buffers on p6's
final database, three of them on the SRAM clock branches) and then reads the
SPEF again, which replaces every estimate. The split buffers' new nets were
left with no wire and the leaves that lost loads with their old wires, so the
hold repair that followed timed those branches early: hold read -22.9 ps at
FF after the split, where the split nets with placement estimates read
-1.7 ps. The session now gives every net that the split made or changed a
placement estimate over the SPEF (15 nets), as the top's ECO does since
top-eco-5.

``make eco LEVEL=echo_channel THREADS=8`` at commit 9f91016 made the stage
again on the unchanged final database (route-3) in 75 minutes, both sessions
and the GDS, with detailed routing converging in five iterations (23,008
markers after the first, then 3,822, 2,736 and 0)::

    before, extracted      slow setup WNS  -28.7 TNS -732.1   hold WNS  28.7 ps
    before, extracted      fast setup WNS +247.4 TNS    0.0   hold WNS   7.3 ps
    ECO: 15 new or changed nets given placement estimates over the SPEF
    clock slew repaired    slow setup WNS  -27.4 TNS -770.6   hold WNS  21.5 ps
    clock slew repaired    fast setup WNS +247.4 TNS    0.0   hold WNS  -1.7 ps
    repaired, estimated    slow setup WNS   +0.5 TNS    0.0   hold WNS  28.7 ps
    ECO: 867 cells new, resized or moved, 83513 nets routed again
    detailed route: 0 DRC markers, 0 antenna violations
    routed, extracted      slow setup WNS  -12.0 TNS  -37.0   hold WNS  30.4 ps
    routed, extracted      fast setup WNS +247.9 TNS    0.0   hold WNS  12.3 ps
    ECO: 6 cells swapped to their threshold twin in 1 rounds
    final, extracted       slow setup WNS   +0.5 TNS    0.0   hold WNS  30.4 ps
    final, extracted       fast setup WNS +246.9 TNS    0.0   hold WNS  12.3 ps

Against p6, hold at FF is 7.3 ps better in the flow (12.3 against 5.0 ps),
and the routed database needed 6 threshold swaps instead of 22.

The views then took 2 minutes (46, 46 and 43 s a corner, the LEF 6 s), with
the input limits of 212.06 ps at SS, 133.84 ps at TT and 91.84 ps at FF, all
from ``scan_en``. Sign-off on p7 ran twice, each time as part of ``make
signoff`` on a clean checkout (3f06694, 19 minutes beside the top's build,
and 5014f38, with ``--record``), and read the same both times::

    PASS  lock, design, size, structure, grid, bench, placement, crossings,
          coverage, equiv, lvs, electrical, macros, parasitics, slack,
          corners, rtl, exceptions, constrained, clocks, sdc, routing,
          gatesim (20 of 20), power (60.26 mW), ir (VDD 0.316%, VSS 0.281%),
          mutants, drc, goals (die area 39,697 um2 of 39,697.3)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.000479 hold_slack_ns=0.012268 wire_length_um=506255
    SIGNOFF PASS echo_channel: 28 passed

Worst setup is in the statistics unit's receive-power square
(``u_statistics.g_power[0].u_square``), worst hold at FF is
``u_cancel.rx_i[48]`` into ``out_q[3]``'s scan input. The worst data slew
is 0.304 ns at ``place8778/A`` (limit 0.32). The Vt census of p7's netlist
reads 93.7% RVT and no SLVT.
