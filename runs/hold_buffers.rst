Hold buffers and what they serve
================================

Both levels meet hold only with many delay cells on their short paths. The
partition's clock tree stage of p5 inserted 6,089 BUFx2 hold buffers, 8.1%
of its 74,971 synthesized cells (7.0% of the 86,500 instances in its
database), and the top's clock tree stage of top-route-5 inserted 1,542
HB4xp67 delay cells. They were counted at that stage and in the signed-off
databases, each followed to the endpoints that it delays, with the reason why
those endpoints need the delay.

The top's figure is 1,542 and not 1,685. The 1,685 HB4xp67 cells in the
top's routing record belong to top-route-3. top-route-5's clock tree database
holds 1,542 cells named ``hold<N>`` and its placed database none (below),
although the stage log reports ``[INFO RSZ-0032] Inserted 12 hold buffers.``
for the same repair. The resizer's count is just as low at the top's routing
stage (117 in the log, 238 in the database) and ECO stage (93, 516). At the
partition, whose hold buffers are BUFx2, the log and the database agree at the
clock tree stage (6,089) and the routing stage (348).

How they were counted
---------------------

``scripts/hold_cells.tcl`` (``make hold-cells``) reads one database in
OpenROAD with both corners loaded, as the flow's stages do, reads the level's
functional SDC with the tree built, and leaves ``scan_en`` and ``test_mode``
free, as the flow does, so that the shift paths are timed too. Parasitics are
the SPEF of a routed database, or placement estimates for a clock tree
database, with the top's fitted layer RC as in its clock tree stage. A hold
cell is an instance named ``hold<N>`` (the resizer's hold buffers) or any HB
cell. For each cell the script finds the endpoints in its fanout and classes
the cell by the worst hold path at FF through it. Its delay is its own arc on
that path (A to Y, with the 5% early derate, wires left out). The SS delay is
taken the same way from each endpoint's worst SS path, and a few cells lie on
none of those (``SS off`` in the reports). ``HOLD_STRIP=1`` then takes every
hold cell out of the session, the database left as it is, and times the
endpoints again on placement estimates. That shows what the repair saw. For a
routed database the script only estimates the slack without the cells, as
the slack less the cells' delay on the path.

The script stops on a database that it cannot read and on one without hold
cells. It was seen to fail on both, at commit eab7502, with the partition's
placed database (p5) and top-route-5's, and with a cut copy of a database::

    make hold-cells HOLD_DB=/var/cache/echo_build/echo_channel/4_place.odb ...
    Error: hold_cells.tcl, 33 .../4_place.odb has no hold cells (no instance named hold<N> and no HB cell)

    make hold-cells LEVEL=echo_tracker HOLD_DB=/var/cache/echo_build/echo_tracker/4_place.odb ...
    Error: hold_cells.tcl, 33 .../4_place.odb has no hold cells (no instance named hold<N> and no HB cell)

    head -c 2000000 .../keep/p6/5_cts.odb > build/hold_cells/bad/truncated.odb
    make hold-cells HOLD_DB=build/hold_cells/bad/truncated.odb ...
    [ERROR ORD-0054] odb file build/hold_cells/bad/truncated.odb is invalid: basic_ios::clear: iostream error
    Error: hold_cells.tcl, 14 cannot read the database build/hold_cells/bad/truncated.odb: ORD-0054

Each ended in ``hold-cells failed`` and make's exit status 2. The last
session also crashed on its way out (signal 11).

The runs, all at commit eab7502, one thread each, on read-only copies of the
databases in ``/var/cache/echo_build/keep`` (``K`` below)::

    make hold-cells LEVEL=echo_channel HOLD_DB=$K/p6/5_cts.odb HOLD_STRIP=1 HOLD_OUT=build/hold_cells/p5-cts
    make hold-cells LEVEL=echo_channel HOLD_DB=$K/p6/6_eco.odb HOLD_SPEF=$K/p6/6_eco_%corner%.spef \
        HOLD_OUT=build/hold_cells/p6
    make hold-cells LEVEL=echo_tracker HOLD_DB=$K/teco5/5_cts.odb HOLD_VIEWS=$K/p6/views HOLD_STRIP=1 \
        HOLD_OUT=build/hold_cells/top-route-5-cts
    make hold-cells LEVEL=echo_tracker HOLD_DB=/var/cache/echo_build/echo_tracker/6_final.odb \
        HOLD_SPEF=/var/cache/echo_build/echo_tracker/6_final_%corner%.spef HOLD_VIEWS=$K/p6/views \
        HOLD_OUT=build/hold_cells/top-route-5-final
    make hold-cells LEVEL=echo_tracker HOLD_DB=$K/teco5/6_eco.odb HOLD_SPEF=$K/teco5/6_eco_%corner%.spef \
        HOLD_VIEWS=$K/p6/views HOLD_OUT=build/hold_cells/top-eco-5

p6 was made on p5's stages up to the final database, so its ``5_cts.odb`` is
p5's clock tree stage. top-route-5's final database, before the ECO, was read
from the main build folder, which later runs overwrite. Each run took a few
minutes.

Partition
---------

====================  =====  =====  =====  ======  =========  =====  =====  =====  ======  =========
stage                 p5 clock tree                           p6
--------------------  --------------------------------------  --------------------------------------
class                 cells  share  FF ns  SS ns   endpoints  cells  share  FF ns  SS ns   endpoints
====================  =====  =====  =====  ======  =========  =====  =====  =====  ======  =========
scan inputs           3,938  64.7%  54.71  121.17  2,252      4,249  62.1%  58.44  129.32  2,373
register to register  1,706  28.0%  22.59  47.60   1,102      1,957  28.6%  25.77  54.20   1,248
input ports           368    6.0%   4.69   9.70    68         369    5.4%   4.69   9.76    68
SRAM inputs           77     1.3%   1.31   2.88    35         262    3.8%   3.84   8.03    98
all (BUFx2)           6,089         83.31  181.34  3,457      6,837         92.76  201.30  3,787
====================  =====  =====  =====  ======  =========  =====  =====  =====  ======  =========

A cell gives about 13.7 ps at FF and 30 ps at SS. The scan class is the QN
to SI hops of the four ``core_clk`` chains (3,821 cells in p5's tree stage),
the ``ring_clk`` chain (97) and the four ``scan_in`` ports (20). Every SRAM
cell serves ``wd_in`` in the tree stage; p6 adds 7 on ``addr_in`` and 4 on
``we_in``. No output port and no test control needs hold delay. Of p6's 748
new cells, 348 came from the routing stage and 400 from the ECO (the ECO
stage's own log was overwritten before this record, so that figure comes
from the cell names). The ECO, which repairs the SRAM pins with 30 ps more
hold uncertainty, added 86 of the 179 new SRAM cells.

Per endpoint, at FF, from the launch (a register's early clock edge, or the
data's arrival at a port), in ps. ``clock`` is the capture clock's late
arrival, ``need`` the required time and ``data`` the data's delay less the
hold cells'. The last five columns are p5's clock tree database with the
cells taken out:

====================  =====  =====  ====  ==========  ==========  ======  ======  ========  ========  ==========
class                 clock  need   data  least FF    least SS    FF < 0  SS < 0  worst FF  worst SS  cells with
                                          with cells  with cells                                      hold met
====================  =====  =====  ====  ==========  ==========  ======  ======  ========  ========  ==========
scan inputs           40.0   41.4   36.7  +14.5       +39.7       1,009   281     -38.2     -59.7     1,243
register to register  44.9   43.1   42.2  +14.6       +38.3       317     76      -18.5     -18.7     785
input ports           47.5   57.8   17.1  +16.6       +58.2       68      68      -48.5     -76.8     0
SRAM inputs           67.9   117.1  91.9  +15.0       +123.8      19      0       -35.3     +58.3     16
====================  =====  =====  ====  ==========  ==========  ======  ======  ========  ========  ==========

The last column counts the cells on endpoints that meet hold at both corners
with no cell at all: 2,044 of 6,089 (34%), which the 15 ps hold margin of
the clock tree stage (``hold_margin`` in the partition's settings) asked for
alone. In p6 the estimate gives 1,984 of 6,837 such cells. On the tree stage
the estimate finds 1,429 where the session finds 2,044 (it counts 1,363 scan
endpoints short at FF, where 1,009 are), so it undercounts them.

Causes in the partition
~~~~~~~~~~~~~~~~~~~~~~~

*Scan inputs and register paths.* Each pipeline stage has its own clock gate
and subtree, and the tree builder balances those branches only roughly. A
scan hop is a QN pin wired straight to the next SI, and the chains are
stitched by placement, so neighbours often sit on different branches. At FF
the capture clock comes on average 40 ps after the launch, while QN gives
only 37 ps (p5's tree stage, FF)::

    u_update.p12p[85]/CLK     216.5   (g_stage_gate[10] branch)
    u_update.p12p[85]/QN      252.0
    hold16260/Y               267.0
    u_update.a[97]/SI         267.1   data arrival
    u_update.a[97]/CLK        249.7   (g_stage_gate[11] branch)
    uncertainty 8.0, reconvergence -12.3, library hold 7.2, required 252.6, slack 14.5

Register paths are the same skew with little logic, for example
``u_pipeline.group[32]`` (stage gate 7, 210.1 ps) to ``group_c8[2]``
(stage gate 8, 260.7 ps), two buffers, 14.6 ps. Without their cells 1,326
of these 3,354 endpoints miss at FF, by at most 38.2 ps, and all but 78 of
the 3,354 lie under the 15 ps margin there.

*Input ports.* ``rx_*`` and ``ref_*`` have an input delay of ``-min 0`` at
the register nearest the mean clock arrival. The timer takes that register's
early arrival, the receiving register's late one, and credits no common path
to a reference pin::

    pinn_c5[8]/CLK                 215.5   reference, early; input external delay 0.0
    ref_q[7] through 4 hold cells and its input buffer      288.7   data arrival
    u_sequencer.ref_q_c0[7]/CLK    263.1   late
    uncertainty 8.0, reconvergence 0.0, library hold 1.0, slack 16.6

Every one of the 68 endpoints misses without its cells (-48.5 ps at FF,
-76.8 ps at SS). Of the 47.6 ps between the two clocks, the 5% derates give
about 24 ps, and the capture register lies about 24 ps later in the tree than
the reference.

*SRAM inputs.* The SRAM model asks for 50 ps of hold at every corner, and its
clock pin lies 84 um up the pin channel from its buffer. In p6 the pin with
the least slack, also sign-off's worst hold, reads::

    u_state_bank.write_word_c18[65]/CLK   204.3
    hold19867/Y                            257.0
    g_bank[3].u_ram/wd_in[65]              317.9   data arrival
    sram_clock_buffer_3/Y                  198.0
    g_bank[3].u_ram/clk                    274.4   76.4 ps of wire up the channel
    uncertainty 8.0, reconvergence -19.5, library hold 50.0, slack 5.0

At SS the same pin has 132.4 ps, so FF alone binds.

Top
---

====================  =====  =====  =====  ======  =========  =====  =====  ======  =====  =====  =====  ======  =========
stage                 top-route-5 clock tree                  top-route-5 final     top-eco-5
--------------------  --------------------------------------  --------------------  --------------------------------------
class                 cells  share  FF ns  SS ns   endpoints  cells  FF ns  SS ns   cells  share  FF ns  SS ns   endpoints
====================  =====  =====  =====  ======  =========  =====  =====  ======  =====  =====  =====  ======  =========
input ports           933    60.5%  33.57  68.24   412        933    33.73  68.63   1,230  53.6%  44.09  89.78   412
from partition pins   342    22.2%  14.46  25.07   341        430    18.17  31.21   430    18.7%  18.17  31.28   429
scan inputs           219    14.2%  10.01  20.07   156        249    11.21  22.52   296    12.9%  13.26  26.55   194
register to register  48     3.1%   2.32   3.56    26         168    7.47   4.32    176    7.7%   7.82   4.64    61
into partition pins   0                                       0                     164    7.1%   6.64   13.86   162
all                   1,542         60.35  116.94  935        1,780  70.57  126.68  2,296         89.99  166.11  1,258
====================  =====  =====  =====  ======  =========  =====  =====  ======  =====  =====  =====  ======  =========

An HB4xp67 gives about 39 ps at FF and 75 ps at SS. No output port needs hold
delay here either. The register class's SS sum is low because the SS paths of
130 of its cells run elsewhere. The ECO resized 44 of the tree stage's cells on ``rx5_*`` to BUFx4 LVT buffers,
which is why top-eco-5 has 2,252 HB4xp67 and 44 BUFx4. Of the 754 cells added
after the tree stage, the routing stage added 238 (88 out of the
partitions, 120 register paths, 30 scan) and the ECO 516 (297 input ports,
164 into the partitions, 47 scan, 8 register paths).

The top made again on p7's views has the same classes in about the same
numbers. ``make hold-cells`` on top-route-6's final database and on the
top's final database after the fix stage (top-fix-1), each with its SPEF,
with the script of eab7502, unchanged since:

====================  =====  =====  ======  =========  =====  =====  =====  ======  =========
stage                 top-route-6 final                top-fix-1
--------------------  -------------------------------  --------------------------------------
class                 cells  FF ns  SS ns   endpoints  cells  share  FF ns  SS ns   endpoints
====================  =====  =====  ======  =========  =====  =====  =====  ======  =========
input ports           934    33.76  68.61   413        1,104  49.0%  38.05  77.22   413
from partition pins   329    13.89  24.07   328        329    14.6%  13.89  24.01   328
scan inputs           246    11.07  22.19   161        290    12.9%  13.06  26.17   190
register to register  156    6.79   4.18    47         163    7.2%   7.11   4.63    51
into partition pins   0                                365    16.2%  14.80  30.91   358
all                   1,665  65.51  119.05  949        2,251         86.91  162.94  1,340
====================  =====  =====  ======  =========  =====  =====  =====  ======  =========

top-fix-1 holds 2,169 HB4xp67 and 82 hold buffers (44 BUFx4 LVT, 30 BUFx2
RVT, 8 BUFx2 LVT). The two classes named below as errors are still there:
the ``ring_clk`` register paths keep 107 cells on 16 endpoints with at least
210.3 ps of hold slack at FF (110.8 ps at SS), and the ``core_clk`` register
paths 56 cells on 35 endpoints. The fix stage's second part swaps cells in
place and adds no hold cell, so its later runs keep these counts.

Per endpoint, in ps, laid out as for the partition. For a partition pin the
launch is the data's arrival at the pin, whose view holds the partition's own
clock latency, so ``clock`` is negative there:

====================  =====  =====  ====  ==========  ==========  ======  ======  ========  ========  ==========
class                 clock  need   data  least FF    least SS    FF < 0  SS < 0  worst FF  worst SS  cells with
                                          with cells  with cells                                      hold met
====================  =====  =====  ====  ==========  ==========  ======  ======  ========  ========  ==========
input ports           74.8   72.9   15.8  -24.4       +55.3       411     410     -141.3    -168.6    1
from partition pins   -7.7   0.0    0.2   +24.0       +94.1       189     2       -49.5     -2.2      152
scan inputs           94.8   66.8   45.5  -49.1       +43.2       89      51      -181.0    -215.7    67
register to register  144.8  131.5  89.2  +26.8       +77.9       13      10      -173.3    -193.1    13
====================  =====  =====  ====  ==========  ==========  ======  ======  ========  ========  ==========

In top-eco-5 the same columns read, by the estimate for the last three:

====================  ======  =====  ====  ========  ========  ========  ========  ==========
class                 clock   need   data  least FF  least SS  FF short  SS short  cells with
                                                                                   hold met
====================  ======  =====  ====  ========  ========  ========  ========  ==========
input ports           80.2    78.2   16.2  +2.7      +61.1     411       410       1
from partition pins   -27.8   -20.0  0.4   +41.5     +93.7     1         0         429
scan inputs           84.4    57.2   45.9  +15.6     +66.9     91        46        106
register to register  115.6   98.2   98.7  +39.2     +111.9    18        9         96
into partition pins   -119.0  14.9   51.1  +56.7     +100.3    0         0         164
====================  ======  =====  ====  ========  ========  ========  ========  ==========

Causes at the top
~~~~~~~~~~~~~~~~~

*Input ports* take over half of the top's cells, about three HB4xp67 per
endpoint. The cause is the partition's, on a deeper tree: the west pins'
registers sit 500 to 600 ps down the tree at FF, the derates apply to all of
it, and the reference register's common path earns no credit. The worst
input in top-eco-5::

    g_channel[1].u_input_edge.in_data[4]/CLK   485.6   reference, early
    ref5_q[1], hold5441, hold4074, input432, hold4075     604.9   data arrival
    g_channel[5].u_input_edge.in_data[1]/CLK   603.9   late
    uncertainty 8.0, reconvergence 0.0, library hold -9.6, slack 2.7

The two clock paths share the tree down to ``wire4033`` (258.6 ps early,
294.2 ps late), so a reconvergence credit would be worth 35.6 ps here. The
remaining spread is channel 5's registers lying later in the tree than the
reference, within the port skew that sign-off allows. The delay costs setup.
Before the ECO the ``rx5_*`` inputs carried four HB4xp67 each (about 75 ps
apiece at SS) and missed setup by 65.1 ps at SS, and the ECO made one of each
four a BUFx4 LVT.

*Partition outputs* got one HB4xp67 each in the tree stage, where the
middle channel's edge registers were clocked about as late as the
partitions' data arrived (placement estimates)::

    u_channel2/core_clk                      312.0
    u_channel2/out_q[14]                     563.1   the view's arc, 251.1 ps
    hold4953/Y                               604.6   data arrival
    g_channel[2].north_bins[14]/CLK          570.1
    uncertainty 8.0, library hold 2.5, slack 24.0

Once routed, the edge registers' clocks came 20 ps earlier against that data,
so by the views all but one of these 429 endpoints would meet hold without
its cell. The views leave out the partition's own derate, though, and flat timing
of top-eco-5 reads the paths out of the partitions at +21.0 ps at FF with
the cells in place (flat timing record), 20 ps below the views' +41.5 ps.
Without a flat run with them taken out they can't be called spare.

*Into partition pins.* The ECO repairs hold with 30 ps more uncertainty at
the partitions' ``core_clk`` pins (38 ps in all), for the derate that the
views leave out. With the SDC's 8 ps these paths have 56.7 ps or more, and all
164 cells are the ECO's::

    g_channel[5].edge_bins[9]/CLK    487.9
    hold6770/Y                       566.3   one HB4xp67, 37.9 ps
    u_channel5/ref_q[9]              574.2   data arrival
    u_channel5/core_clk              371.2   behind 8 column delay buffers
    uncertainty 8.0, view's hold 138.3, slack 56.7 (26.7 with the ECO's 38 ps)

Flat timing of top-eco-5 reads the paths into the partitions at +25.2 ps at
FF with these cells in place. At about 40 ps a cell, taking them out would
most likely leave flat timing short.

*Scan and register paths* at the top run between registers that the tree
clocks far apart. The statistics registers in the east strip hang on the
register tree's long leaves, behind long-wire buffers and split leaves. In
the tree stage::

    g_channel[1].record_valid/CLK            485.1 FF    830.5 SS
    4 HB4xp67                                252.2 FF    558.5 SS
    wire4046, wire4045, max_length4044, clock_leaf_12     266.8 FF
    g_channel[1].u_stats.record_valid/CLK    758.9 FF   1233.7 SS
    reconvergence -17.2, slack 72.7 at FF

In top-eco-5, ``g_channel[4].u_stats.record_close`` (481.8 ps) feeds
``g_channel[4].u_stats.fresh`` (623.2 ps, behind ``clock_leaf_20``) through
two HB4xp67 at 39.2 ps. The ring controller's ``ring_clk`` paths from
``u_control.stats_ring`` into ``u_control.u_node.byte_hold`` and
``ring_data[48..55]`` carry 110 of the 176 register cells, five to ten on
each of 16 endpoints, 102 of them from the routing stage::

    u_control.stats_ring[274]/CLK            492.9 FF    846.0 SS
    7 HB4xp67                                297.8 FF    621.2 SS
    u_control.u_node.byte_hold[2]/CLK        629.2 FF   1096.6 SS
    slack 287.2 at FF, 660.1 at SS

Looks like an error
-------------------

* The top's register tree. ``g_channel[1].record_valid`` and the statistics
  register that it feeds are clocked 274 ps apart at FF and 403 ps at SS in
  top-route-5's tree stage. The last 267 ps at FF are three long-wire buffers
  and a split leaf on the way to the east strip. Sign-off's clock check holds
  only the port registers to the mean, so it doesn't see this skew. The top's
  core register paths (66 cells, the capture clock 107 ps after the launch on
  average at FF in top-eco-5) and its scan hops (85 ps) carry it.
* The ring controller's padding. The routing stage left 16 ``ring_clk``
  endpoints with five to ten HB4xp67 each (110 cells, about 300 ps at FF on
  ``byte_hold[2]``). Extracted, those paths keep 150 ps or more at FF and
  118 ps at SS. By the estimate six of them would miss at FF without their
  cells, by about one cell's delay (-10.6 ps on ``byte_hold[2]``), and the
  other ten would not miss at all. The capture clock comes 136 ps after the
  launch at FF there, from the tree builder's rough ring tree. The routing
  stage repaired these paths on global-route parasitics, and what it saw
  there was not measured here.

Neither has been reduced. The register tree's skew needs the top's clock tree
stage changed and every later stage made again (tree, routing, ECO and fix
stage, about four hours here), and the ring's padding needs the routing
stage's hold repair changed, with the same stages after it. The top made on
p7's views was taken to sign-off first, and both stand as open items in the
README with the counts of top-fix-1 above.

Neither margin reads as a plain error. The partition's 15 ps asked for a
third of its cells, but routing and the ECO took 5 to 10 ps of it again (the
least scan slack went from +14.5 to +9.6 ps, the SRAM pins' from +15.0 to
+5.0 ps), and the settings keep it because flat timing reads hold inside the
partition worse than the partition's own timing does. The ECO's 30 ps at the
partitions' pins is twice the 15.3 ps that flat-5 found at FF, but it
matches the 28.6 ps at SS, and flat timing leaves the paths 25 ps over at FF.
The input ports' delay is the price of the ``-min 0`` budget at the mean with
5% OCV and no reconvergence credit. That is a choice of the constraints, not a
fault, but it is the top's largest hold cost, and on the ``rx5_*`` inputs it
met a setup miss.

What was not run
----------------

The figures are the flow's view with both corners in one session and the
test controls free, not sign-off's one corner per session. No flat timing was
run with cells taken out, so the partition-pin classes rest on the views and
on the flat figures already in the flat timing record. Routed databases
give only the estimate (slack less the cells' delay), which leaves out the
cells' wires and loads. The shift mode was not timed apart. The partition's
ECO log for p6 had been overwritten, so its 400 ECO cells are counted from
their names alone. No flow script was changed.
