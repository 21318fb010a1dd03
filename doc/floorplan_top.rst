Die floorplan and top-level clocking
------------------------------------

The die is a rectangle with the six hardened partitions in three columns and
two rows, and the top's own logic in the strips and channels around them. Data
flows from west to south: bins enter on the west edge, cross the middle
channel to their partition, and leave the partition on the edge that faces
the middle channel, from where the cancelled bins run south over the south
row to the pins below their column. The statistics unit and the ring
controller sit in the east strip, under the keep-out at the north-east corner.

Outline
~~~~~~~

The outline follows from the partition's abstract. With a partition of
width w and height h (both read from its LEF), the strips and channels below
give the die. The floorplan script computes it the same way, so a new
partition outline moves everything with it.

==============================================  ==========================
part                                            width or height (um)
==============================================  ==========================
west strip: pin stage of every channel, edge    10
stage of channels 0 and 1
three partition columns                         3 w
two channels between columns                    2 x 12
east strip: keep-out at its north end,          40
statistics and ring controller below
die width                                       74 + 3 w
south strip: pin stage of the cancelled bins    10
two partition rows                              2 h
middle channel: output and record edge stages   12
north strip: ring, clock, reset and test pins   8
die height                                      30 + 2 h
==============================================  ==========================

For the partition of 201.960 x 196.560 um the die is 679.914 x 423.360 um
(1.61 : 1), after rounding the width up to whole sites (0.054 um) and the
height to whole rows (0.27 um). The core is the die less 0.54 um on each side,
so that no rail or pin shape lies on the die edge.

The east strip is exactly as wide as the keep-out, so ``u_channel4`` ends at
the keep-out's west edge. The west strip holds 552 registers in a band of
about 100 um around the middle channel (see below), and its rows are 12% full
after placement. The channels are at the specification's maximum of 12 um,
and 9.8 um of rows remain in each after the halos.

Partitions
~~~~~~~~~~

Column k holds ``u_channel(2k)`` in the north row (R0) and
``u_channel(2k+1)`` in the south row, mirrored about the x axis (MX). Every
partition therefore turns its south edge, with its output, statistics and
clock pins, and the south end of its west edge, with its stream inputs,
towards the middle channel. The partitions are placed with ``place_macro``,
which moves each one by part of a pitch so that its pins land on the top's
M4 and M5 tracks. The script places each partition against its west or south
neighbour and pulls it back until the channel it leaves is no wider than
12 um, then checks the keep-out clearance and the column alignment.

==============  ======  ==============  ==============
instance        orient  x (um)          y (um)
==============  ======  ==============  ==============
``u_channel0``  R0      9.984           218.544
``u_channel1``  MX      9.984           10.008
``u_channel2``  R0      223.920         218.544
``u_channel3``  MX      223.920         10.008
``u_channel4``  R0      437.856         218.544
``u_channel5``  MX      437.856         10.008
==============  ======  ==============  ==============

This leaves channels of 11.976 um between the columns and between the rows,
an east strip of 40.098 um and a north strip of 8.256 um.
Partitions are FIRM and carry a halo of 1.08 um (20 sites, 4 rows) in which
no row is left.

Keep-out
~~~~~~~~

The 40 x 40 um square at the north-east corner has a placement blockage and
a routing obstruction on each of M1 to M7. Rows that would reach into it are
cut back to 1.08 um short of its west edge before the taps go in, because
``tapcell`` cuts rows only around macros. M8 and M9 run over it, as the
specification allows. The ring pins of ``u_channel4`` lie 141 um below its
north end, clear of the keep-out.

The obstruction starts at the east edge of ``u_channel4``, 0.098 um west of
the keep-out itself. The partition's abstract leaves the top 1.1 um of its
outline open, and in a trial global route without this the router took a
ring input from the north strip along that margin and down the 0.098 um
sliver into the east strip, one track from the keep-out. Closing the sliver
leaves the vertical channels and M7 over the partitions as the only ways
between the north strip and the rest of the die.

Pins
~~~~

West pins are on M4, north and south pins on M5, four tracks apart
(0.192 um), 0.192 um deep.

======================================  =====  ===========================================
ports                                   edge   place
======================================  =====  ===========================================
``rx<c>_*``, ``ref<c>_*``               west   channel 0 northmost, 69 pins a channel, four
                                               tracks between channels, centred on the
                                               middle channel
``core_clk``                            west   centre of the middle channel, between
                                               channels 2 and 3
``out<c>_*``                            south  below column c/2, channel 2k to the west of
                                               2k+1, centred under the partition's own
                                               ``out_*`` pins
``scan_in[5c..5c+4]``,                  north  above column c/2, centred over the
``scan_out[5c..5c+4]``                         partition's scan pins
``ring_in_*``, ``ring_out_*``,          north  centred over the channel between the second
``scan_in[31..32]``,                           and third columns
``scan_out[30..32]``
``ring_clk``, ``ring_rst_n``,           north  just west of the middle column's scan pins
``core_rst_n``, ``scan_en``,
``test_mode``
``scan_in[30]``                         north  2 um east of the west end of ``u_channel0``
======================================  =====  ===========================================

The 415 west pins take 84 um of the edge. Centring them on the middle channel
keeps each bin's way to its partition short: channels 0 and 1 have their
partitions right behind the pins, and channels 2 to 5 turn into the middle
channel within 40 um.

The keep-out separates the north strip from the east strip, and nothing can
be placed over the partitions, so the ring pins are not put beside the
keep-out, over the ring controller. A net from there would have to reach the
east strip by way of the middle channel and M7 over ``u_channel4``, with no
place for a buffer. Over the channel between the second and third columns the
ring runs down that channel, where its buffers have rows, and east along the
middle channel. The ring's budget of 9 ns leaves ample room for this detour.
The clock, reset and test pins serve all six partitions, so they sit over the
middle column.

Placement of the stream stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top stream stage is a clock gate with the registers on its gated clock. Left
alone, the placer would spread each two-register pipe evenly along its run,
which breaks the partition's port budget at one end and the pin budget at the
other. The floorplan script therefore places the registers of every stage
itself, each on the free slot nearest to the pins that it serves, and marks
them FIRM. A slot is wide enough for the stage's widest scan flip-flop plus
one site, so timing repair can resize a register in place. Clock gates and
the valid register of each stage are left to the placer, which puts them
among their registers.

=========================  =====================================  ==========================
stage                      box                                    registers
=========================  =====================================  ==========================
input, pins (each c)       west strip, the channel's pin band     68
                           with 4 um margin (channels 0 and 1:
                           west half)
input, edge (c = 0, 1)     west strip, east half, along the       68
                           partition's ``rx``/``ref`` pins
input, edge (c = 2 to 5)   channel west of the partition, along   68
                           its ``rx``/``ref`` pins
output and record, edge    middle channel, the partition's half,  85
                           under its ``out``/``stat`` pins
output, pins               south strip, over the ``out<c>`` pins  44
core reset synchronizer    middle channel at the middle of the    2
                           die, 8 um wide
statistics, ring           east strip below the keep-out, one     3,195
                           band per channel
=========================  =====================================  ==========================

The statistics and ring registers have no pins of their own to follow, so
they are spread evenly over the east strip in bands. From south to north the
bands hold the statistics of channels 5, 4, 3, 1, 0 and 2, and then the ring
controller. The group records of channels 0 and 1 travel furthest, from the
west end of the middle channel, so their bands lie just south of it and level
with it, and the ring controller lies at the north end. The placer then brings the logic to the
registers. We do not use placement regions for these, because the legalizer
treats a region as a fence and would push the repair buffers of the region's
nets out of it.

The core reset synchronizer resets every top register in one cycle, so it
sits where its farthest loads are nearest: in the middle channel at the
middle of the die, about 340 um from the west strip and 510 um from the north
end of the east strip. The placer would put it in the east strip, among most
of its loads. Its buffers, which synthesis grouped by logic, would still send
the reset east and back, so placement rebuilds the reset's trees by location,
as it does for ``scan_en``, and moves the inverters that give the active-low
copy next to the synchronizer. The run record on placement of the top level
gives the figures.

The rest of the top's cells are placed by wirelength alone, because the
placer's timing-driven mode stopped in its own repair step (RSZ-2008) on a
long-wire buffer that it had put over a partition, and its routability mode
counted every tile over a partition as congested.

Utilization
~~~~~~~~~~~

Cells and partitions together fill 84.7% of the core, almost all of it the
partitions. The top's own cells, taps included, take 11.1% of the rows left to
them. The floorplan check holds every strip and channel to the placement
density of 45%. The fullest is the east strip, with the statistics and the
ring controller:

===================  ===========  ==========  ===========
region               cells (um2)  rows (um2)  utilization
===================  ===========  ==========  ===========
west strip           402          3,310       12.1%
column channels      475          7,685       6.2%
middle channel       573          6,462       8.9%
south strip          150          5,703       2.6%
north strip          34           4,162       0.8%
east strip           2,942        14,025      21.0%
===================  ===========  ==========  ===========

Routing layers
~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and clocks on M4 to M7. Over the
partitions only M7 is free, so every signal that crosses a partition runs
north and south on M7. The north row's cancelled bins reach the south pins
this way, 45 bits per channel. East and west runs stay in the strips and
channels, mostly in the middle channel, which carries the bins of channels
2 to 5 east and the group records of channels 0 to 3 towards the east strip.
M8 and M9 carry power only. A global route of the placed top has no overflow,
with M2 and M3 at about 18% of their capacity and M7 at 1%, and routes every
net of the ring.

Power grid
~~~~~~~~~~

The SoC feeds the mesh at its supply bumps, each rail's bumps on a 50 um
pitch with 16 um pads over the M9 straps. The top's supply pins are its M9
straps.

======  ==========================================  ========  ========
layer   use                                         width     pitch
======  ==========================================  ========  ========
M1, M2  rails under every row of the top            0.018     0.54
M5      vertical straps in strips and channels      0.12      5.4
M6      horizontal straps in strips and channels    0.288     5.4
M7      vertical straps over the whole die, joined  0.544     10.8
        to the partitions' M6 pins
M8      horizontal mesh                             1.6       10.8
M9      vertical mesh, the supply pins              1.6       10.8
======  ==========================================  ========  ========

Pitch is from one VDD strap to the next, and each VSS strap lies half a pitch
from its VDD neighbour. With M9 straps of one rail 10.8 um apart, every 16 um
pad covers at least one strap of its own rail wherever it falls, and a bump
pitch of 50 um leaves four or five straps between two bumps of a rail. Each
partition is crossed by 18 or 19 M7 straps of each rail, each joined to every
M6 pin strap of that rail underneath. The V6 cuts are 0.078 um apart and the V8 cuts
0.114 um, wider than ``pdngen``'s default, to keep the kit's via spacing.

Taps
~~~~

``TAPCELL_ASAP7_75t_R`` is placed every 25 um along each row, with one at each
row end. A row in a channel is 9.8 um long, so its two end taps are enough.

Top-level clocking
~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at the centre of the middle channel, runs
east along it and meets every partition's ``core_clk`` pin, all six of which
face the middle channel. The top's own ``core_clk`` registers sit at the west
pins, in the middle channel, in the channels between columns, in the south
strip and in the east strip, so the tree branches from the middle channel
into the west strip, the channels and the east strip, and runs down the west
strip and the channels between columns to the pin stage in the south strip,
since no buffer can stand over a partition. ``ring_clk`` enters on the north edge over the
middle column. Its loads are the partitions' ``ring_clk`` pins at the middle
channel and the ring controller in the east strip.

Each stream stage has its own clock gate, opened by the stage's valid bit or
by ``test_mode`` and ``scan_en``. The registers on port paths and the record
edge registers, which feed the statistics registers over the longest paths of
the die, are lined up with the mean arrival of the top's registers. A late
register moves with its clock gate or leaf buffer to an earlier net nearby, and
an ungated register that finds none, such as an input edge stage's valid bit,
gets a leaf buffer of its own. The partitions' clock pins reach their own
trees, whose insertion delay the partitions' timing views carry. Each
column's trunk tap gets the delay that makes the hold slack of the paths out
of its partitions equal to that of the paths into them, at either corner,
while the outputs keep 100 ps of setup. A column lined up with the mean of
all top registers instead left the partitions' clock pins 340 to 380 ps
ahead of the middle channel's edge registers at FF, far more than the
partitions' own insertion delay, and the clock tree stage then needed 7,718
hold buffers.

Scan chains
~~~~~~~~~~~

The top's own registers form three chains, stitched by location after
global placement: chains 30 and 31 on ``core_clk``, shared between them
west to east, and chain 32 on ``ring_clk``. Chain 30 starts at the west end
of the north edge and chain 31 with the ring pins, over the channel between
the second and third columns, so the west half of the top's ``core_clk``
registers goes to chain 30. Both chains end in the east strip, so
``scan_out[30]`` sits with the ring pins. The partitions' chains pass
through the top unchanged, from their north pins to the partitions' scan
pins at the middle channel.
