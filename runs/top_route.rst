Clock tree and routing of the top
=================================

The top's clock tree feeds the six partitions' ``core_clk`` pins from a trunk
of repeaters along the middle channel and lines each column up with the top's
own registers by delay buffers. The tree builder makes the register tree, and
the stage moves or delays the clock gates and leaves of port registers that
sit more than 2.5% of the period from the mean arrival. The scripts are
``flow/echo_tracker/cts.tcl``, ``route.tcl`` and ``eco.tcl`` with the top's
settings, and the shared finish stage. Two runs count.

=============  ==============  =======  ===========================================
run            folder          threads  inputs
=============  ==============  =======  ===========================================
top-route-1    build/topbe/d   4        trial: views of the routed partition (r2),
                                        an earlier ``cts.tcl``, ECO run by hand
top-route-2    build/top3      6        the scripts of this record, views of r2,
                                        synthesis copied from top-route-1, every
                                        stage by ``make``
=============  ==============  =======  ===========================================

top-route-1 (trial)
-------------------

::

    make place cts route finish LEVEL=echo_tracker BUILD_ROOT=build/topbe/d THREADS=4
    LEVEL=echo_tracker BUILD=build/topbe/d/echo_tracker PLATFORM=build/platform \
        openroad -no_init -threads 4 -exit flow/echo_tracker/eco.tcl

The clock tree stage ran with a ``cts.tcl`` that was changed afterwards, so
this run cannot be made again from the files. Global routing had no overflow
(M2 27%, M3 23%, M7 2% of capacity, 773,088 um), and detailed routing and the
ECO each left 0 DRC markers and 0 antenna violations. The GDS step of ``make
finish`` failed, because the stream script read no partition::

    error: echo_channel has no layout

Stage times were 1:11 for the floorplan, 2:20 for the grid, 4:04 for
placement, 12:17 for the clock tree, 2:01:00 for routing (detailed routing
1:29:31, 16.1 GB), 2:23 for finish and 1:25:21 for the ECO.

==============================  =========  =========  ========  ========
stage                           SS setup   SS TNS     SS hold   FF hold
                                (ps)       (ns)       (ps)      (ps)
==============================  =========  =========  ========  ========
clock tree, legalized           +14.5      0          +16.7     +14.4
global route, repaired          -615.2     -4.40      +33.9     +13.9
final, extracted                -371.9     -3.56      -5.1      -25.4
ECO, extracted                  -151.6     -0.63      +34.6     +1.2
==============================  =========  =========  ========  ========

The ECO's figures come from its ``6_eco_timing.rpt``. ``6_eco_electrical.rpt`` lists 40 pins over the 320 ps
slew limit (worst ``wire4085/A``, 586 ps). The worst paths at SS::

    u_channel4 scan_out[3] to scan_out[23]                      -151.6 ps
      wire9564/Y 36.7 fF, then wire9563/Y 197.1 ps
    u_control.u_status_crossing.snapshot[379] to scan_out[30]   -141.8 ps
    scan_in[31] to u_control.u_status_crossing.snapshot[375]    -139.6 ps
    g_channel[1].record_data[22] to g_channel[1].u_stats.field[22]  -65.4 ps

The sign-off trial (``build/signoff/topbe-1``, on ``6_final`` before the
ECO) read::

    FAIL  electrical   slew/func/SS: 100 pins over; worst g_channel[0].north_valid$_SDFF_PN0_/SI 2.01 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.37191 ns, core_reset_n$_DFF_P_/QN to out1_sym_start$_SDFF_PN0_/D
                       output_setup/func/SS: -0.32952 ns, snapshot[379] to scan_out[30]
                       hold/func/FF: -0.025429 ns, channel_stats[378] to g_channel[5].u_stats.field[7]/SI
    FAIL  clocks       port_skew/func/SS/core_clk: 75.7 ps (at most 55.6), out0_valid$_SDFF_PN0_/CLK; 4 of 687
                       slew/func/TT: 208.24 ps (at most 60), g_channel[1].u_input_edge.out_valid$_SDFF_PN0_/CLK; 64 of 4817

Causes and fixes
----------------

The long nets between the strips ran on M2 and M3. A scan net from the north
pins down the channel beside ``u_channel4`` took 68 um of M2 and 132 um of M3
(``net9590``), and at 46 and 36 ohm/um against 12 on M6 and M7 such a run of
200 um gave 350 to 450 ps of slew behind a BUFx24. The worst reset and scan
nets also took detours in detailed routing (``net3865``: 182 um of half
perimeter, 646 um routed), which gave the 2 ns slews. We now let the global
router weigh wire resistance (``-resistance_aware``) in the clock tree stage,
for the detailed router's guides in the routing stage and in the ECO. On a
resistance-aware global route ``repair_design`` ran for over 30 minutes and
legalized three times without finishing, so the routing stage repairs on an
ordinary global route and then routes globally again by resistance. On
top-route-1's clock tree database that sequence gave:

==================================  =========  =========  ========  ========
global route of top-route-1's tree  SS setup   SS TNS     SS hold   FF hold
                                    (ps)       (ns)       (ps)      (ps)
==================================  =========  =========  ========  ========
ordinary, before repair             -1,101.8   -10.03     -242.2    -260.1
by resistance, before repair        -333.2     -1.01      -39.8     -88.1
ordinary, repaired (as routed)      -615.2     -4.40      +33.9     +13.9
by resistance, after the repairs    -35.6      -0.04      +11.6     -3.3
==================================  =========  =========  ========  ========

The ungated registers (valid bits, symbol starts, the reset register) hang on
leaves that the tree builder spread over strips and channels. In top-route-1
``g_channel[0].u_input_edge.in_valid`` and its neighbours saw 216 ps of clock
slew at SS behind a BUFx12 (``clknet_3_2_1_core_clk_regs``). The clock tree
stage now gives every group of register clock pins over 55 ps at SS, within
20 um of each other, a BUFx8 of its own fed from the old leaf, before the
port line-up, and a split buffer moves with the leaf above it in the line-up.
Feeding it from the net above the old leaf was tried and made the south
strip's valid bits 425 ps late, because that net is a chain of long-wire
repeaters. The stage now prints the port registers that it could not move.

The routing stage renames nets that share an instance's name before it writes
its database, as the finish stage does, so that its own extracted figures
hold.

``flow/scripts/stream_gds.py`` now takes every master that no platform LEF
defines as a hardened block and reads its ``views/BLOCK.lef`` and
``BLOCK.gds`` from the build folder above the DEF's (or ``--views``). Cells of
the block's layout that share a name with the top's must draw the same
shapes, or the script stops. Streamed with the old and the new script,
``build/r2/echo_channel/6_final.def`` gave byte-identical GDS files, and the
new script's GDS of top-route-1 matched the trial copy's under ``strmcmp``.
With a view folder that lacks the partition, and with a partition GDS whose
``INVx1_ASAP7_75t_R`` had an extra shape, it stopped with an error.

top-route-2
-----------

::

    make synth floorplan pdn place cts route finish eco LEVEL=echo_tracker BUILD_ROOT=build/top3 THREADS=6

Synthesis was up to date (``1_synth.v`` and its stamp copied from
top-route-1, with ``1_synth.stat``, which the make rule prints). The
partition's ECO views were not ready at 01:15, so the views are those of r2.
The routing stage waited 10 minutes for 20 GB of free memory.

==========  =========================================================
stage       wall time
==========  =========================================================
floorplan   1:31
power grid  2:14
placement   3:59
clock tree  13:14
routing     first attempt failed after 30:15, second stopped after 1:44:31
==========  =========================================================

Clock tree::

    clock leaves: 11 split into 27 local buffers
    core_clk: 688 port registers from -13.5 to +62.0 ps of the mean after 5 rounds, 10 stuck
      g_channel[4].u_input_edge.in_valid$_SDFF_PN0_/CLK stuck at +62.0 ps
    core_clk: 15 delay buffers
    [INFO RSZ-0032] Inserted 7718 hold buffers.

=====================================  =========  =========  ========  ========
stage                                  SS setup   SS TNS     SS hold   FF hold
                                       (ps)       (ns)       (ps)      (ps)
=====================================  =========  =========  ========  ========
clock tree, legalized (estimates)      -51.6      -0.63      +16.7     +15.0
global route by resistance (trial)     -305.3     -4.16      -43.6     -90.5
global route, ordinary                 -1,239.7   -9.87      -222.0    -244.1
global route, repaired                 -2,011.0   -11.10     +16.7     -127.3
=====================================  =========  =========  ========  ========

Setup fell from +16.8 to -51.6 ps when the 7,718 hold buffers were
legalized. The trial row is a resistance-aware global route of ``5_cts.odb``
outside the flow. It had no register clock pin over 55 ps at SS (53 on
top-route-1's tree), and two port registers 57.0 ps from the mean at SS
(``g_channel[5].u_input_edge.in_valid``, against 55.6), where top-route-1's
tree had none over at global route.

The first routing attempt stopped in hold repair at global route, on the
resizer's own incremental routes, after the first global route had needed 45
extra iterations to clear overflow::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The routing stage now lets the repairs' incremental routes overflow and
leaves the decision to the full global route that follows. In the second
attempt the repaired figures above rest on those overflowing routes.

Open items
----------

top-route-2 was stopped by hand at 04:11 UTC, in the routing stage's second,
resistance-aware global route, which was still removing overflow (extra
iteration 69 of 100). It reached no detailed routing, so it has no
routed or final database, no GDS, no ECO and no sign-off trial, and the
changed ECO script has not run. Open, from the figures above:

* Overflow after the repairs. The 7,718 hold buffers of the clock tree stage
  (5,387 in top-route-1) and the hold repair at global route fill the
  channels, and whether the final global route clears it is not known.
* Setup lost in the clock tree stage's legalization (-51.6 ps on placement
  estimates) and the scan paths to ``scan_out[30]``, whose chain ends in the
  east strip while its pin is at the north-west corner.
* Port skew of the split leaves: two input-edge valid registers at 57.0 ps
  against 55.6 at global route.
* The sign-off configuration takes its final stage from ``stage`` (default
  ``6_eco``), and ``make eco`` now runs the shared swap session
  (``flow/scripts/eco_swap.tcl``) after the top's own ECO script. The two have
  not run together.
