Floorplan and clocking
----------------------

The partition is a rectangle with its state bank along the north edge and its
logic in one band to the south. Bins enter on the west edge near the south
corner, and cancelled bins leave on the south edge near the same corner, so
the cancel path stays short and the Kalman update and noise estimator fill the
band to the east. The eight SRAMs sit in one row of four face-to-face pairs,
each pair sharing a pin channel. Six partitions make the die, in three columns
of two, with the south row mirrored so that every partition's south edge faces
the middle channel.

Planned size
~~~~~~~~~~~~

The planned size is about 75,000 cells per partition and 20,600 at the top,
with ``NOISE_GROUPS`` at 16. The partition synthesizes to 74,971 cells and the
top to 20,563, against the specification's estimates of about 26,000 and
12,000. The outlines below are derived from these netlists.

The difference comes from the multipliers. Every product of a bin has a
multiplier of its own, although a bin arrives at most once every 4 cycles, so
each multiplier is busy one cycle in four of a bin slot. The partition holds
34 products in 25 multipliers (a complex or power product sums two terms in one
tree), and their logic takes 50,253 cells, two thirds of the partition. The
partition less that logic is 24,718 cells, close to the estimate.

The tables split each level's synthesized netlist by unit
(``make size-breakdown``, ``scripts/size_breakdown.py``, run at commit
146d660). A multiplier's logic is its first stage, which feeds only its
registered sum and carry, and its second stage, the carry-propagate add and
whatever else those registers feed before the next register. The registers
are every flip-flop of the unit, the multipliers' 1,604 sum and carry bits
included. The rest is the other logic and the clock gates. A cell whose
outputs reach more than one unit, such as a buffer of an operand that two
units share, is counted as shared.

==============================  ===========  ==========  =========  ======  ======
partition unit                  multipliers  multiplier  registers  rest    total
                                (products)   logic
==============================  ===========  ==========  =========  ======  ======
sequencer (``u_sequencer``)                                    602   1,290   1,892
state bank (``u_state_bank``)                                  129   2,204   2,333
cancel path (``u_cancel``)      2 (4)             3,889        453     649   4,991
prediction (``u_predict``)      2 (3)             3,086        449   1,483   5,018
reciprocal (``u_reciprocal``)   2 (2)             2,989        264     888   4,141
update (``u_update``)           14 (17)          27,615      3,546   5,709  36,870
noise estimator (``u_noise``)   2 (2)             4,904        525   2,074   7,503
statistics (``u_statistics``)   3 (6)             7,435        620   1,065   9,120
stage valids (``u_pipeline``)                                  301     305     606
ring node (``u_control``)                                      539     823   1,362
reset synchronizers                                              4       6      10
shared between units                                335                790   1,125
total                           25 (34)          50,253      7,432  17,286  74,971
specification's estimate                                                    26,000
==============================  ===========  ==========  =========  ======  ======

The only multiply that synthesis infers is the constant multiply that forms
the group number in the sequencer, and it is counted in the sequencer's rest.

The top has no multiplier. Most of its cells are in the six statistics units
(about 2,546 each), which add the five 28-bit sums of every record and turn
them into log figures.

================================  ===========  ==========  =========  ======  ======
top unit                          multipliers  multiplier  registers  rest    total
                                  (products)   logic
================================  ===========  ==========  =========  ======  ======
statistics units (6)                                           2,472  12,803  15,275
stream stages (30)                                             1,620   1,440   3,060
ring controller (``u_control``)                                  721   1,452   2,173
reset synchronizers                                                4       5       9
shared between units                                                      46      46
total                             0                            4,817  15,746  20,563
specification's estimate                                                      12,000
================================  ===========  ==========  =========  ======  ======

The way back toward the estimate is to share the multipliers that lie off the
latency-critical paths over the four cycles of a bin slot. These are the
covariance, gain and state updates and the statistics products, but not the
cancel path or the noise loop's chain. Sharing them changes the Kalman
update's pipeline, so it is an area-recovery job after the first release, and
``NOISE_GROUPS`` can then return toward the planned 32.

Partition outline
~~~~~~~~~~~~~~~~~

The starting utilization is the area of the synthesized standard cells plus
the SRAMs, over the core area, as OpenROAD's ``report_design_area`` counts it
(before taps and scan flip-flops). It is 53%. The current synthesis gives
20,685 um\ :sup:`2` (9,449 of cells and 11,236 of SRAM), so the core needs
about 39,030 um\ :sup:`2`.

The SRAM row sets the width. Each pair is two SRAMs of 16.72 um and a pin
channel of 16.5 um, 49.94 um in all, and four pairs give 199.76 um, rounded up
to whole sites. We chose the channel so that the die comes out near the
required 1.6 : 1. The die is 74 + 3w' wide and 30 + 2h' high for a partition
outline of w' x h' (see Die floorplan and top-level clocking), and the
outline is the core plus 2.16 um. So 80.5 + 3w = 1.6 (34.3 + 2h) for a core
of w x h, and with wh = 39,030 um\ :sup:`2` that gives h = 195.3 and
w = 199.8, which the SRAM row meets with a 16.5 um channel. A square
partition of the same area would make the die about 1.2 : 1.

The height was derived from the synthesized area at 53%, rounded to the
2.16 um grid on which rows (0.27 um) and M4 tracks (0.048 um) coincide, and
fixed at RTL freeze at 194.400 um. The floorplan stage reports the starting
utilization that the netlist gives in it, and the floorplan check holds it to
53%.

========================================  ==========================
item                                      size (um)
========================================  ==========================
core width, 3,700 sites of 0.054          199.800
core height, 720 rows of 0.27             194.400
margin from core to die, each side        1.080 (20 sites, 4 rows)
partition outline                         201.960 x 196.560
SRAM row, north edge of the core          84.0 high
halo under the SRAM row                   2.16
logic band                                108.2 high
starting utilization                      53.25%
========================================  ==========================

State bank
~~~~~~~~~~

The SRAMs are ``fakeram_256x128`` (16.72 x 84.0 um) with all 267 signal
pins on their west edge on M4, read data at the south end, write data above it,
and address, enables and clock at the north end. Bank b is the b-th SRAM from
the west. In each pair the even bank is mirrored (MY) and the odd bank is not
(R0), so both pin edges face the channel between them, and the backs of
neighbouring pairs touch.

======  ========  ===============  ==================
banks   orient    x (um)           pin channel (um)
======  ========  ===============  ==================
0, 1    MY, R0    1.08, 34.30      17.80 to 34.30
2, 3    MY, R0    51.02, 84.24     67.74 to 84.24
4, 5    MY, R0    100.96, 134.18   117.68 to 134.18
6, 7    MY, R0    150.90, 184.12   167.62 to 184.12
======  ========  ===============  ==================

All eight stand at y = 111.456 um, on the 0.048 um M4 grid so that their pins
lie on tracks, and end 0.024 um below the top of the core. A channel carries
534 pins. It has 343 M5 and 458 M3 tracks, and the SRAMs block only M1 to M4,
so signals can also leave on M5 over the macros. Rows are cut 2.16 um around
every SRAM, and the short rows left in the channels (12.2 um wide) are removed
too, so no cell stands beside an SRAM and every remaining row is full width.
Hold buffers for the SRAM inputs are placed in the band below. Global routing
of a placed run found no overflow on any layer.

Logic placement
~~~~~~~~~~~~~~~

Placement is timing-driven and uses no fences, because the pins and the SRAM
row already set where each unit goes. In a placed run the input registers and
the sequencer sit at the west pins, and the cancel path runs from there to
the cancelled-bin pins at the west end of the south edge. The state bank's
read and write registers sit under the SRAM row. The Kalman prediction and
update and the reciprocal fill the middle of the band, the noise estimator
lies along the south edge east of the middle, and the group statistics
and the ring node's configuration sit at the east end of the south edge, next
to the statistics pins.

Pins
~~~~

Side pins are on M4 and south pins on M5, 0.24 um deep, six tracks apart
(0.288 um). Positions are the first pin's centre, from the south end of a side
edge or the west end of the south edge.

======================================================  =====  ==============================
ports, in order                                         edge   from (um)
======================================================  =====  ==============================
``rx_valid``, ``rx_sym_start``, ``rx_index``,           west   6.0
``rx_i``, ``rx_q``, ``ref_i``, ``ref_q``
``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,    west   55.2
``scan_in[4]``
``ring_out_valid``, ``ring_out_data``,                  east   55.2
``scan_out[4]``
``out_valid``, ``out_sym_start``, ``out_index``,        south  4.0
``out_i``, ``out_q``
``scan_in[k]``, ``scan_out[k]`` (k = 0 to 3)            south  1.08 + 49.95 (k + 0.5) -/+ 1.5
``core_rst_n``, ``core_clk``, ``ring_clk``              south  97.0, 101.0, 104.0
``scan_en``, ``test_mode``                              south  107.0
``stat_valid``, ``stat_last``, ``stat_data``            south  178.9
======================================================  =====  ==============================

The ring pins are at mid height of the logic band, about 138 um from the
north end of the partition, against the specification's minimum of 45 um. On
``u_channel4`` the north end of the east edge abuts the keep-out, and the
ring still enters and leaves well south of it. Supply pins are the M6 straps.

Power grid
~~~~~~~~~~

=======  =====================================  =========  ========
layer    use                                    width      pitch
=======  =====================================  =========  ========
M1, M2   rails under every row                  0.018      0.27
M5       vertical straps over the whole core    0.12       5.4
M6       horizontal straps, the supply pins     0.288      5.4
=======  =====================================  =========  ========

Each net has one strap per pitch on M5 and M6 (VDD and VSS are 0.072 um and
0.096 um apart). The SRAMs' own supply is a set of horizontal M4 bars every
0.768 um across the whole macro, and every M5 strap that crosses an SRAM is
joined to its bars by vias, which gives each SRAM three straps per net. The top
level reaches the partition from M7 straps over the M6 pins.

Each SRAM is counted at 3.5 mW (5 mA at 0.7 V), which its three straps per net
carry to the M6 crossings 5.4 um apart. A hand estimate puts the drop along
such a strap segment at about 0.3 mV, well inside the partition's share of
0.5% (3.5 mV). The sign-off drop analysis has not been run on this grid yet.

Taps and rows
~~~~~~~~~~~~~

``TAPCELL_ASAP7_75t_R`` is placed every 25 um along each row, staggered
between rows, with one at each row end, so no cell is more than 12.5 um from
a tap in its own row, against the kit's 30 um.

Scan chains
~~~~~~~~~~~

All flip-flops are ``SDFH`` scan flops, swapped in after the floorplan. The
chains are stitched after global placement, by location:

=====  ==========  =============================================
chain  clock       flops
=====  ==========  =============================================
0-3    core_clk    one quarter of the width each, west to east
4      ring_clk    the ring node, from the west pins to the east
=====  ==========  =============================================

Each core chain starts at its ``scan_in`` pin at the middle of its quarter,
runs north through the west half of the quarter and comes back south through
the east half to its ``scan_out`` pin, in bands of 2.16 um that alternate
direction. The flops are shared out evenly by x. The first stage of every
synchronizer is then followed on its chain by its own second stage, so that it
takes its scan input from a flop of its own domain and drives nothing but
that second stage, and such a pair never starts or ends a chain. The second
stages join the chain of their first stage, so the core chains differ by a
few flops (1,775 to 1,779 in run place-7). ``SDFH`` has only an inverting
output, so every stage of a chain inverts.

``scan_en`` reaches every flop, some 7,400 pins. Before timing repair it gets
a buffer tree by location: the loads are halved along the longer side until
each group has at most 24, each group gets a ``BUFx8`` at its centre, and the
buffers are grouped the same way until the port drives no more than 24. This
takes three levels. Left to ``repair_design``, the net was buffered along one
Steiner tree into a chain of about 25 buffers, which missed the functional
budget of the enable by 1.37 ns.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M6, clocks on M4 to M6, and M1 carries only the cells'
own pins and the rails. Nothing of the partition uses M7 and above, which are
the top level's.

Partition clocking
~~~~~~~~~~~~~~~~~~

``core_clk`` and ``ring_clk`` enter at the middle of the south edge, which
faces the middle channel of the die. Each pipeline stage has its own clock gate
(``clock_gate``, an ``ICGx1``), opened by the stage's valid bit or by
``test_mode`` and ``scan_en``. The SRAM clock pins are at the north end of
each pin edge, 83.6 um above the row's south edge, and are reached up the pin
channels.
