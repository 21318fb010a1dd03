Placement of the top level
==========================

Every run is ``make place LEVEL=echo_tracker BUILD_ROOT=build/top THREADS=4``
on the synthesized top (20,563 cells, 4,817 flip-flops), with the views that
the views stage wrote from the placed partition (201.960 x 196.560 um). Slack
is setup at SS with scan flip-flops, clock gates, 5% OCV and 30 ps of
uncertainty, ideal clocks, from the run's own ``4_place_timing.rpt``. The
partitions are timed by their Liberty models, so every figure at a partition
pin is an estimate: the partition has no clock tree yet and its SRAMs have a
typical view only. The global route is ``flow/echo_tracker/groute_check.tcl``
on the run's ``4_place.odb``.

Trial with provisional views
----------------------------

While the partition was still being placed, we ran the flow once with views
written from the partition's power-grid database. Its timing at the partition
pins means nothing, but it showed three faults of the flow itself::

    [CRITICAL RSZ-2008] buffering pin wire3206/Y: wire step options empty
    [INFO GPL-0042] Number of overflowed tiles: 731035 (82.65%)
    FAIL keepout: 1 nets

Timing-driven global placement stopped in its own repair, on a long-wire
buffer that it had placed over a partition. The routability mode counted
every tile over a partition as congested (the partitions cover 83% of the
die) and spent its iterations inflating cells for nothing. The top is now
placed by wirelength alone, in an ``echo_tracker`` branch of the shared
placement script. Its stage registers are placed by the floorplan anyway.

The global route check then found a ring input (net ``_13878_``) running
from the north strip down the 0.098 um sliver between ``u_channel4`` and the
keep-out, one track from it. The keep-out's routing obstruction now starts at
the partition's edge.

In the trial the core reset synchronizer sat in the east strip at
(649.5, 313.7) um, and the reset reached the stream stages at the west end of
the middle channel 272 ps late. The floorplan now puts it in the middle
channel at the middle of the die.

top-place-1
-----------

The first run gave ``scan_en`` and ``test_mode`` a multicycle of nine core
periods, one shift period. They change only between shift and capture, and
the tester leaves a whole 10 ns shift period before the next edge. Repair
still started from ::

    0* | ... | -810.120 | -1383.3 | -125560.6 | 416 | u_channel1/scan_en

because ``scan_en`` reaches ``ring_clk`` registers in every partition, and on
those paths the crossing bound between the two clocks (``set_max_delay 1111``)
takes precedence over a multicycle. We stopped the run. In the flow's own
block of the SDC the test controls now have ``set_max_delay 10000`` from their
ports, which takes precedence over the clock-to-clock bound. Sign-off holds
both at 0 and never reads that block.

top-place-2
-----------

::

    slow  WNS   -254.6 ps  TNS    -2008.1 ps
    fast  WNS     46.9 ps  TNS        0.0 ps
    g_channel[0]     -254.6  -254.6   1  g_channel[0].u_input_edge.out_valid$_SDFF_PN0_/D
    (echo_tracker)   -238.1 -1382.9  10  out0_sym_start$_SDFF_PN0_/D

The worst path of each of the five failing units (17 endpoints) started at
``core_reset_n$_DFF_P_``, the synchronized core reset, and ended at a valid or
symbol-start register of a stream stage. The synchronizer was at the
middle of the die now, but the reset still passed through the buffers that
synthesis had grouped by logic and the placer had put among their loads. The
worst path went through eight of them and then five long-wire buffers that
took 650 ps together. The reset net ``core_reset`` now gets a tree by
location before repair, as ``scan_en`` does.

top-place-3
-----------

::

    slow  WNS     11.0 ps  TNS        0.0 ps
    buffer tree on core_reset: 11 buffers removed, 7 placed

The worst path still went from the middle of the die to the east strip and
back: through ``_28981_`` (``CKINVDCx8``), an inverter that gives the
active-low reset, which the placer had put at (652, 189) um among its loads,
and its own synthesized tree. Placement now moves every inverter on the reset
tree next to the synchronizer and gives its output net a tree by location.

top-place-4
-----------

::

    buffer tree on _14198_: 27 buffers removed, 16 placed
    buffer tree on core_reset: 11 buffers removed, 7 placed
    slow  WNS     71.4 ps  TNS        0.0 ps

Repair found nothing to do after the buffer trees.

top-place-5
-----------

Another level's RTL changed, so make synthesized the top again (to a netlist
identical to the one before) and rebuilt every stage. The same scripts then
gave 64.7 ps, and the stage stopped twice, at the same point, after writing
its database::

    [INFO DPL-0023] HPWL delta               -0.4 %
    Signal 11 received
     2# sta::Sdc::deleteClkPinMappings(sta::Clock*) in /usr/local/bin/openroad.bin
     3# sta::Sdc::makeClock(...) in /usr/local/bin/openroad.bin

The crash is in the ``read_sdc -mode shift`` of the report. Two floorplans
made from the same inputs were not the same: the statistics registers,
which are spread over their bands in the order given, were sorted by their
handles, that is by address. They are now sorted by name, and two
floorplans from the same inputs are byte for byte the same. The same
sequence read in a session of its own, on the database this run wrote, did
not crash, nor did the run's own steps up to repair with the shift SDC read
after them. The whole sequence without the reset trees of top-place-3 and
top-place-4 did not crash either, and with them it did, so their removal of
buffers in the database may be involved. We have not found the cause.

top-place-6
-----------

::

    buffer tree on _14198_: 27 buffers removed, 16 placed
    buffer tree on core_reset: 11 buffers removed, 7 placed
    slow  WNS     73.6 ps  TNS        0.0 ps
    fast  WNS    273.4 ps  TNS        0.0 ps
    shift_slow setup WNS   5619.9 ps  hold WNS     24.6 ps
    shift_fast setup WNS   5735.6 ps  hold WNS     11.2 ps
    utilization 84.7% (242759 of 286658 um2, cells, taps and macros)
    cells 24585 without taps, RVT 20064 (81.6%), LVT 4521

Worst setup slack by unit of the endpoint:

=====================  ========  =================================================
unit                   WNS (ps)  worst path
=====================  ========  =================================================
(echo_tracker)         73.6      core reset to ``channel_stats[326]``
(ports)                74.7      ``u_control`` status snapshot to ``scan_out[30]``
``g_channel[5]``       83.4      core reset to the statistics unit
``g_channel[1]``       112.8     core reset to the statistics unit
``g_channel[4]``       126.7     core reset to the output edge stage
``g_channel[3]``       131.0     core reset to the statistics unit
``g_channel[2]``       208.0     core reset to the statistics unit
``g_channel[0]``       242.3     core reset to a statistics clock gate
``u_ring_reset_sync``  344.6     ``ring_rst_n`` pin to the synchronizer
``u_control``          382.3     core reset to the status snapshot clock gate
``u_core_reset_sync``  717.6     ``core_rst_n`` pin to the synchronizer
=====================  ========  =================================================

The stream paths have more room. The west pins reach their registers with
190.3 ps to spare, the edge stages reach the partitions' inputs with 627.4 ps,
the south pins are met by 173.0 ps and the partition scan inputs by 459.8 ps.
The same database timed with ``SIGNOFF_MODE`` set, as sign-off reads the SDC,
gives the same 73.6 ps, and hold at the fast corner is 3.3 ps before any hold
repair. At one core period the worst test-control path (to
``u_channel1/scan_en``, whose view asks for 603 ps of setup) would miss by
about 1.23 ns.

The view gives the partition's ``core_clk`` pin a clock-tree path of
1,891 ps, the delay of its still unbuffered clock net, and the timer takes
that off the clock-to-output arcs (384 ps at 1.44 fF for ``out_valid``) at a
top with ideal clocks. Paths from the partition outputs therefore report 2.1
to 2.4 ns of slack. Without that offset (1,897 ps on the worst one) they
would have about 450 ps to the output edge stage and 240 ps to the record
edge stage, by our reckoning. For the same reason, hold at the partition
inputs is not judged.

Global route::

    Total          9928524       1158443           11.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 720648 um
    congested gcells 0
    ring nets 99, routed 99, links 54 of 54
    nets routed into the keep-out below M8 0

M2 and M3 carry most of it, at 18.3% and 18.6% of their capacity, and M7
carries 1.1%. The router needed 48 extra iterations to clear its first
overflow.

================================  ===========  ===========  ===========  ===========
figure                            place-2      place-3      place-4      place-6
================================  ===========  ===========  ===========  ===========
WNS slow (ps)                     -254.6       11.0         71.4         73.6
TNS slow (ps)                     -2,008       0            0            0
WNS fast (ps)                     46.9         273.4        273.4        273.4
failing endpoints                 17           0            0            0
cells without taps                24,499       24,433       24,388       24,585
global route overflow             not run      0            0            0
ring nets without a route         not run      0            0            0
================================  ===========  ===========  ===========  ===========

Checks
------

``scripts/check_floorplan.py echo_tracker --db build/top/echo_tracker/4_place.odb``
passes on top-place-6. On a copy of the top-place-4 database with ``u_channel3``
unmirrored, ``ring_in_valid`` moved into the keep-out, an end cap moved into
it and the partition chain ``scan_in[11]`` cut, it fails as it should::

    FAIL pins:reachable: ring_in_valid blocked on M5
    FAIL keepout:cells: 1 inside, e.g. PHY_EDGE_ROW_0_Right_0
    FAIL partitions:orientation: u_channel3 R0
    FAIL partitions:channels: channels -184.584 to 11.976 um, limit 12
    FAIL scan:partition_chains: scan_in[11] to u_channel2
    5 failed

The global route check failed on the trial (the keep-out above), and on the
top-place-3 database with every layer derated by 97%::

    FAIL overflow; keepout: 12 nets

The early sign-off run (``signoff run signoff/echo_tracker.toml --early
build/top/echo_tracker/4_place.odb -D build=build/top --out
build/signoff/top-early -j 4``) fails::

    PASS  lock         2 of 2 items passed
    ERROR sdc          0 of 1 items passed
            error run: a macro's lib has no entry for TT, typical or typical
    PASS  placement    2 of 2 items passed
    SIGNOFF FAIL echo_tracker (not signed off): 2 passed; failed: sdc, constrained, exceptions

The partition had slow and fast views only, and sign-off wants a typical one
as well, so the SDC, constraint and exception checks did not run at all. The
views stage now writes a typical view too (top-place-7).

top-place-7 (commit d5e3581, views of place-7)
----------------------------------------------

The same flow in the main build folder, ``make place LEVEL=echo_tracker
THREADS=4``, with the views written from the partition of place-7, the first
one with every endpoint met, including a typical view::

    slow  WNS     73.6 ps  TNS        0.0 ps
    fast  WNS    281.6 ps  TNS        0.0 ps
    (echo_tracker)                73.6       0.0        0  channel_stats[326]$_SDFF_PN0_/D
    (ports)                       74.7       0.0        0  scan_out[30]
    g_channel[5]                  83.4       0.0        0  g_channel[5].u_stats.fresh$_SDFFE_PN1P_/D
    utilization 84.7% (242759 of 286658 um2, cells, taps and macros)
    cells 24585 without taps, RVT 20064 (81.6%), LVT 4521

    congested gcells 0
    ring nets 99, routed 99, links 54 of 54
    nets routed into the keep-out below M8 0

The slack is that of top-place-6, since the worst paths run from the core
reset synchronizer to the statistics and stream registers and touch no
partition pin. The floorplan check passes, and the early sign-off run on this
database now passes its lock, placement, constraint, exception and SDC checks
(``make early-placed LEVEL=echo_tracker``)::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=21024 exceptions=16 excepted_endpoints=1436 max_delays_ns=11.111

Not run or not judged
---------------------

No clock tree, hold repair or detailed route has been run at the top. The
partition views come from a partition without a clock tree, so the partitions'
clock latency, their output timing and hold at their inputs are open until
views are written after the partition's clock tree. The top's ``scan_en``
tree takes up to 1.4 ns to reach the partitions, which only the bound of one
shift period covers. The layout picture shows the partitions only by the
top's grid, since the picture script reads no partition abstract.
