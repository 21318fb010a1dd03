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
