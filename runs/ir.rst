Static IR drop
==============

The specification allows 2.5% of static drop per rail. The levels' drops
add, so we share it out: a partition may lose 0.5% from its M6 power pins
to its cells, and the top 2.0% from the SoC's supply bumps to its own cells
and the partitions' pins. Both figures come from the sign-off command's
``ir`` check. It is static, at the typical corner (0.7 V), and uses the power
of the bench's ``workload`` run, simulated on the final netlist with the
extracted parasitics.

Feed points
-----------

Left to itself, the check feeds a block over the whole length of its pins on
their highest layer. For the partition that holds every M6 pin strap at the
supply, although the top reaches those straps only through the V6 cuts
under its own M7 straps, one cut array per rail every 10.8 um along each
strap. For the top it would hold every M9 strap, where the SoC feeds only
the strap points under its bumps. Each level therefore names its feed points
in a file that ``scripts/ir_sources.py`` generates from the placed top
(``build/echo_tracker/4_place.odb``), and that the sign-off configuration
includes.

==========================================  ==============================  ============  ============
file                                        feed points                     VDD           VSS
==========================================  ==============================  ============  ============
``signoff/echo_channel.sources.toml``       V6 cut arrays over              648 points    684 points
                                            ``u_channel0``, in the
                                            partition's frame
``signoff/echo_tracker.sources.toml``       M9 strap points under the       126 pads,     104 pads,
                                            supply pads                     1,800 points  1,600 points
==========================================  ==============================  ============  ============

The bump pattern is an assumption of the integration notes. Each rail has
16 um pads on a 50 um square grid, and the VSS grid is offset from the VDD
grid by 25 um both ways, so each pad has four pads of the other rail as its
nearest neighbours, 35 um away. The grids are centred on the die (the first
VDD pad is at 14.957, 11.68 um). A pad feeds each M9 strap of its own rail
whose centre line it covers (one or two, since the straps of a rail are
10.8 um apart), over its whole 16 um length. The check turns each point
into a square as wide as the strap, so the points are spaced one strap
width (1.6 um) apart, ten per strap and pad.

The three partition columns sit at different offsets to the top's M7 pitch
(the columns are 213.936 um apart, 8.736 um more than a whole number of
pitches), so each column sees its own cut pattern. We ran all three on the
route-1 database and kept the west column's, which gave the largest drop on
both rails. The mirrored south row has the same cuts as the north row of its
column.

Power
-----

The power is taken over the full-rate stretch of the workload run, from 700
to 34,700 ns, in which all six channels take a bin every 4 cycles. The idle
set-up before it and the status reads after it would lower the figure by
about 3%.

The locked limits give each SRAM 3.5 mW, the accessed bank's figure, for all
eight banks. Sign-off adds that figure to what the SRAM's own Liberty gives
for the workload (2.56 mW, nearly all of it internal power, alike in every
bank), so each SRAM counts at 6.06 mW, and the eight banks at 48.5 mW of
the partition's 60.3 mW. The drops below are therefore above what the
specification's SRAM figures would give. They are estimates all the same,
because the SRAM model is an abstract with a typical view only.

Partition
---------

ir-1 to ir-3 were made on the route-1 database (``build/route``, the
place-4 netlist on the final floorplan and grid), ir-4 on the final
partition of run r2 (``build/r2``). Every run used
``signoff run signoff/echo_channel.toml --only ... -D build=... -j 4`` with
the configuration of this record, or for ir-1 and ir-2 a scratch
configuration that included it with other feed points. The out folders are
``build/signoff/ir-channel``, ``ir-channel-col0``, ``-col2``, ``-col4``,
``ir-channel-route1`` and ``ir-channel-final``.

=====  ========  ========================  ======  ==========  ==========  =================================
run    database  feed points               power   VDD drop    VSS drop    worst instance
                                           (mW)
=====  ========  ========================  ======  ==========  ==========  =================================
ir-1   route-1   all M6 pins (default),    58.69   0.229%      0.206%      ``sram_clock_buffer_4``, both
                 whole run                         (1.60 mV)   (1.44 mV)   rails
ir-2   route-1   V6 cuts of the west       58.69   0.316%      0.281%      SRAM banks 0 (VDD) and 1 (VSS)
                 column, whole run                 (2.21 mV)   (1.96 mV)
ir-2   route-1   middle column             58.69   0.249%      0.247%      ``sram_clock_buffer_4`` (VDD),
                                                   (1.74 mV)   (1.73 mV)   bank 7 (VSS)
ir-2   route-1   east column               58.69   0.270%      0.271%      banks 1 (VDD) and 7 (VSS)
                                                   (1.89 mV)   (1.90 mV)
ir-3   route-1   west column, window       60.58   0.316%      0.281%      banks 0 (VDD) and 1 (VSS)
                                                   (2.21 mV)   (1.97 mV)
ir-4   r2 final  west column, window       60.26   0.316%      0.281%      banks 0 (VDD) and 1 (VSS)
                                                   (2.21 mV)   (1.96 mV)
=====  ========  ========================  ======  ==========  ==========  =================================

The final partition passes its 0.5% on both rails with about a third of the
share left. From ir-4 (``--only power,ir,lvs``)::

    PASS  power        4 of 4 items passed, 493 s
            pass annotated: 100 % (at least 95), of 293823 pins
            pass total: 60.26 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 778 s
            pass drop/VDD: 0.31643 % (at most 0.5), 2.21 mV at u_state_bank.g_bank[0].u_sram.u_ram (9.44, 153.36)
            pass drop/VSS: 0.28057 % (at most 0.5), 1.96 mV at u_state_bank.g_bank[1].u_sram.u_ram (42.66, 153.36)
            note: static, with ideal supplies: VDD at the 648 points of power.sources; VSS at the 684 points of power.sources
    figures: power_mw=60.255 ... macro_power_mw=48.466 ... ir_drop_pct=0.31643 ir_drop_mv=2.215

The worst spots are the SRAMs, as the plan expected. Every bank reads
between 1.67 and 2.21 mV on VDD. A bank is 16.72 um wide against the 10.8 um
pitch of the cuts, so it lies under one or two cut columns of each rail,
depending on the partition's column. In the west column bank 0 (x from 1.08
to 17.8 um) has a single VDD cut column, at 9.456 um. The worst logic cell
is ``sram_clock_buffer_4``, a BUFx16f that drives SRAM clocks just south of
the bank row, at 1.90 mV. The average drop is 0.22 mV on either rail.
Feeding at the cuts rather than over the whole pins adds 0.6 mV at the worst
spot (ir-1 against ir-2), which is the M6 straps' own resistance between
cuts.

Top
---

The top was analysed on the routed trial top-route-1 (``build/topbe/d``,
``6_final`` and its GDS, with r2's views and GDS inside). On the placed top
the check cannot run, since it extracts parasitics from routed wires. The
partition's sign-off configuration now names its own run's report
(``$build/signoff/echo_channel/report.json``), which is where ``make
signoff`` writes it. For the trial that folder was ir-channel-final, the run
``--only power,ir,lvs`` on r2's GDS, which is byte-identical to the GDS in the
top's views. The top counts a partition's power only from a run on the same
GDS: with eco-3's run there (another GDS), every partition counted at the
zero power of its Liberty views, and the top read 0.53%, which says nothing.

top-ir-1 (``signoff run signoff/echo_tracker.toml --only power,ir -D
build=build/topbe/d -D stage=6_final``)::

    PASS  power        4 of 4 items passed, 90 s
            note: each echo_channel counts with the 60.26 mW of its own run
    PASS  ir           2 of 2 items passed, 342 s
            note: static, with ideal supplies: VDD at the 1800 points of power.sources;
                  VSS at the 1600 points of power.sources
    drop/VDD  1.2427 % (at most 2), 8.7 mV at u_channel1 (110.964, 110.091)
    drop/VSS  1.1123 % (at most 2), 7.79 mV at u_channel5 (538.836, 110.475)

The die takes 367.7 mW, 361.5 mW of it in the six partitions. The worst
drop of each rail lies over a partition, so with the partition's own 0.316%
(VDD) and 0.281% (VSS) the drop to a cell is about 1.56% and 1.39%, within
the specification's 2.5% per rail. The top of this trial was not made by the
committed scripts, so the figure must be measured again on the final top.

The same check in the sign-off trial of top-route-3 (``build/signoff/top4-final``,
``6_final`` of the top routed by its own scripts, eco-4 inside, each partition
at eco-4's 60.32 mW) gave VDD 1.2437% (8.71 mV at ``u_channel1``) and VSS
1.1134% (7.79 mV at ``u_channel5``) for 367.3 mW in all.

In the trial of top-route-4 (``build/signoff/top5-rest``, ``6_final`` with
p5 inside, each partition at the 60.25 mW of p5's own sign-off run) the check
passed again at 1.24% on each rail (8.7 mV), for 367 mW in all, and p5's own
run gave 0.316% (VDD) and 0.281% (VSS).

What was not checked
--------------------

Current density is not judged, because ASAP7's technology LEF gives no
limits. The analysis is static, at the typical corner, without glitch power
and with ideal supplies at the feed points. The bump pattern is assumed.
