Clock tree of the partition
===========================

``flow/scripts/cts.tcl`` takes the SRAMs' clock pins off before
``clock_tree_synthesis``, builds the tree from RVT buffers with wires on M5,
joins the SRAM clock pins to the register tree, reads the SDC again with the
tree built (``at_mean_arrival``) and repairs setup and then hold at both
corners.

cts-1 (commit 9b81e48 scripts, on the database of place-7)
----------------------------------------------------------

Run with ``openroad -threads 4 flow/scripts/cts.tcl`` on a copy of the
place-7 database, outside make (the copied stamps name another build folder)::

    clock tree, no repair  slow setup WNS   -554.7 TNS  -113833.1   hold WNS    -94.3 ps
    setup repaired         slow setup WNS   -167.9 TNS   -81963.5   hold WNS    -94.3 ps
    hold repaired          slow setup WNS   -167.9 TNS   -84951.2   hold WNS     30.9 ps
    legalized              slow setup WNS   -167.9 TNS   -84481.5   hold WNS     30.9 ps
    legalized              fast setup WNS    229.5 TNS        0.0   hold WNS    -10.1 ps
    [INFO RSZ-0032] Inserted 5862 hold buffers.

    core_clk  latency 193.7 to 639.6 ps, skew 445.9 ps (the SRAM clock pins last)
    ring_clk  latency 144.1 to 364.0 ps, skew 220.0 ps

The stage's own worst paths start at ``scan_en``, which the flow times as a
functional input, and end at the clock gates of ``ring_clk`` registers under
the crossing bound of one core period. Sign-off holds ``scan_en`` at 0. Timed
as sign-off does (``SIGNOFF_MODE`` set, propagated clocks, placement
parasitics), the database gives::

    slow setup WNS -149.9 TNS -26944.2 hold WNS 30.9
    fast setup WNS  233.1 TNS     0.0 hold WNS -10.1
    u_state_bank.g_bank[1].u_sram.u_ram/wd_in[85] (fakeram_256x128)  -149.89 (VIOLATED)

So the tree costs the partition about 150 ps of the setup slack it had at
placement, at the SRAM write data pins, and leaves 446 ps of skew between the
SRAM clock pins and the flops. The tree is not yet acceptable: the SRAM pins'
feed must be balanced to the register tree, and the partition's SDC should
bound the test controls by a shift period in the flow, as the top's does.
Routing was not run on this database.

cts-2 (run r2, the final netlist from a clean build)
----------------------------------------------------

Two causes of cts-1's loss were fixed. The SRAM feeds had been chosen by
distance alone and then moved up the tree only when late, which left one
bank 109 ps early and three about 130 ps late. Each SRAM's feed is now
chosen by arrival: the delay from the feed net to the SRAM's clock pin is
measured, and the net of the ungated tree whose arrival plus that delay
comes nearest the registers' mean is taken, within 60 um of the SRAM's
buffer (120 or 180 um where nothing nearer comes within 30 ps). The
partition's functional SDC now bounds ``scan_en`` and ``test_mode`` by one
shift period in the flow, as the top's does, in place of the crossing bound
of one core period that made them the flow's worst paths.

The stages were ``make cts LEVEL=echo_channel BUILD_ROOT=build/r2
THREADS=8`` from synthesis on, with the place stage giving WNS +1.4 ps at SS
with ideal clocks (place-7 gave +1.5 ps from the same netlist)::

    clock tree, no repair  slow setup WNS   -118.1 TNS   -13848.4   hold WNS    -87.5 ps
    setup repaired         slow setup WNS      0.1 TNS        0.0   hold WNS    -87.5 ps
    hold repaired          slow setup WNS      0.1 TNS        0.0   hold WNS     30.8 ps
    legalized              slow setup WNS     -0.6 TNS       -0.7   hold WNS     29.8 ps
    legalized              fast setup WNS    238.6 TNS        0.0   hold WNS     11.1 ps
    [INFO RSZ-0032] Inserted 5863 hold buffers.

    SRAM clock pins against the mean arrival of the core_clk registers, slow corner
    bank      0      1      2      3      4      5      6      7
    ps    +23.8  +24.0   +6.5   +5.2   -2.2   -1.1   +2.6   +1.9   (cts-1: -109 to +131)

Port registers (``5_cts_clock.rpt``) lie within -22 to +59 ps of the mean at
SS on ``core_clk`` (``stat_data[13]`` the latest) and -19 to +9 ps on
``ring_clk``. The +59 ps register is above the skew that sign-off allows at
the port registers, so it is a target for the ECO stage. The latency report's
375 ps of skew mixes the fast corner's earliest arrival with the slow
corner's latest and is not a skew at one corner.

p5: the changed RTL
-------------------

After the RTL change that sign-off's rtl check called for, the partition is
built again by ``make`` in ``build/echo_channel`` with eight threads, at
commit 9b35b87. Synthesis gives 74,971 cells (75,171 before) and 7,432 flops,
placement +0.3 ps at SS with ideal clocks, and the clock tree stage took 10
minutes::

    clock tree, no repair  slow setup WNS    -74.0 TNS   -16234.4   hold WNS    -79.1 ps
    setup repaired         slow setup WNS      0.0 TNS        0.0   hold WNS    -79.1 ps
    hold repaired          slow setup WNS      0.0 TNS        0.0   hold WNS     29.4 ps
    legalized              slow setup WNS     -0.5 TNS       -0.7   hold WNS     29.4 ps
    legalized              fast setup WNS    245.4 TNS        0.0   hold WNS     14.5 ps
    [INFO RSZ-0032] Inserted 6089 hold buffers.

    SRAM clock pins against the mean arrival of the core_clk registers, slow corner
    bank      0      1      2      3      4      5      6      7
    ps    +24.2  +22.9   -4.7   -6.0  -13.6  -13.3  +10.8  +23.6

Routing waits for the machine's memory, since the partition's detailed
router needs about 30 GB and the top's 16 GB, and has not run yet.
