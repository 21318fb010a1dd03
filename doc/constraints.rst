Constraints
-----------

Each level has one SDC for each mode: ``constraints/echo_channel.func.sdc``,
``constraints/echo_channel.shift.sdc`` and the same pair for ``echo_tracker``.
Times are in ps and capacitances in fF, as in the ASAP7 Liberty files. The flow
implements every level with its functional SDC and checks the shift SDC on the
same database.

Clocks
~~~~~~

=====  ============  ===========  ==================================
mode   clock         period (ps)  relation
=====  ============  ===========  ==================================
func   ``core_clk``  1,111        asynchronous to ``ring_clk``
func   ``ring_clk``  20,000       asynchronous to ``core_clk``
shift  ``core_clk``  10,000       separate tester channel
shift  ``ring_clk``  10,000       separate tester channel
=====  ============  ===========  ==================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty. On-chip variation
is a 5% derate, early and late, on cells and nets. The SRAM has a typical
timing view only, so its cell delays get 10% instead.

Port delays count from the mean clock arrival at the level's registers
(``at_mean_arrival``), so a budget stays the same share of the period whatever
the insertion delay of the clock tree turns out to be. Every ``-min`` delay is
0, which asks each receiving register for its full hold time plus uncertainty.

Partition budgets
~~~~~~~~~~~~~~~~~

The top's pipeline plan puts a top register at each edge of the partition: one
at its input edge, which drives the receive and reference pins, and one at its
output edge, which takes the cancelled bins and the group records. A budget is
then split between that top register and the partition's own port register
(c0 on the way in, the output register of c6 on the way out).

Take a receive bin. At the slow corner the top's edge register (SDFHx1) needs
67 ps from clock to output, a BUFx2 and the wire across a channel of at most
12 um add about 30 ps, and the late derate adds 5% of that. The mean clock
arrivals of the top and of the partition can differ by about 60 ps. That is
about 165 ps outside the partition. We give the outside 350 ps. The top then
has room to place its register some way from the pin, and the partition keeps
1,111 - 30 - 350 = 731 ps from the pin to its c0 register, where an input
buffer and the clock gate's enable need about 150 ps.

Outputs are the mirror image. The c6 register and an output buffer take about
100 ps inside, and the wire, the top register's setup (40 ps) and the clock
offset take about 130 ps outside, so 350 ps outside again leaves both sides
ample margin.

The ring has the top's own ring budget of 9 ns in and out. A link between two
nodes must then fit its wire and the receiving node's input logic into 9 ns,
and the sending node keeps 11 ns for its own output logic, which needs well
under 1 ns.

Scan ports in the functional mode are timed although ``scan_en`` is 0, because
the scan flip-flop's timing checks do not depend on it. The stitcher puts the
first and last flip-flop of every chain near its pins, so the partition needs
little time inside. We give the outside 700 ps of the core period, which leaves
the top room for the longer run from its north edge to the partition.

In the shift mode every port gets 4,000 ps outside, 40% of the shift period.

====================================  ======  =========  =========  ============
ports                                 mode    clock      input max  output max
====================================  ======  =========  =========  ============
``rx_*``, ``ref_*``                   func    core_clk   350
``out_*``, ``stat_*``                 func    core_clk              350
``ring_in_*``, ``ring_out_*``         func    ring_clk   9,000      9,000
``scan_in[3:0]``, ``scan_out[3:0]``   func    core_clk   700        700
``scan_in[4]``, ``scan_out[4]``       func    ring_clk   9,000      9,000
every port with a delay               shift   its own    4,000      4,000
====================================  ======  =========  =========  ============

Top budgets
~~~~~~~~~~~

The receive, reference, cancelled-bin and ring budgets are the specification's
limits. The scan port budgets are the design's own. The top's
``core_clk`` chain ports get 250 ps in the functional mode. That leaves about
450 ps for a buffered run of up to 400 um from the north edge to a partition's
scan pin, after the partition's own 381 ps inside.

====================================  ======  =========  =========  ============
ports                                 mode    clock      input max  output max
====================================  ======  =========  =========  ============
``rx*``                               func    core_clk   450
``ref*``                              func    core_clk   500
``out*``                              func    core_clk              560
``ring_in_*``, ``ring_out_*``         func    ring_clk   9,000      9,000
``scan_*`` of chains 5c+4 and 32      func    ring_clk   9,000      9,000
other ``scan_*``                      func    core_clk   250        250
every port with a delay               shift   its own    4,000      4,000
====================================  ======  =========  =========  ============

Drivers and loads
~~~~~~~~~~~~~~~~~

=========  ======================  ==========  ===========================================
level      input driver            load (fF)   reason
=========  ======================  ==========  ===========================================
partition  ``BUFx2_ASAP7_75t_R``   4           a top register or buffer drives each pin, and
                                               each output sees one register pin and up to
                                               20 um of wire
top        ``BUFx4_ASAP7_75t_R``   10          mid-size output buffers of the neighbouring
                                               SoC blocks, and about 50 um of wire to theirs
=========  ======================  ==========  ===========================================

Clock ports have the same drivers. The partition's timing views are written
with ``WRITE_VIEWS`` set in the environment, which leaves out the driving cell,
because the top times its own driver into every arc already.

The views' checks at the input pins are single values, taken with an ideal
edge at the pin, so they do not grow with a slower edge from the top. The
partition is signed off with a BUFx2 at every input, and the slowest edge that
this driver gives is at ``scan_en``, which loads it most (about 26 fF). Each
view therefore gives every input pin that edge as its ``max_transition``:
181.3 ps at SS, 114.7 ps at TT and 78.9 ps at FF on p8. The top's sign-off
then holds its drivers to it, as it does for a cell's input. Taken pin by pin,
the BUFx2's edge into each pin's own load would be 5 to 18 ps on most data
pins, and 453 of the top's 534 partition input pins were slower than that on
top-eco-5 at SS, most of them at 70 to 115 ps from the input-edge registers
and the reset and test trees. We keep the single limit, because those pins
drive one input buffer each inside the partition, and flat timing of the
whole die times every such edge as it is.

Resets, crossings and test controls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets are asynchronous and reach only the two-stage synchronizer of their
own domain. Each counts from its clock's edge and is bounded by one period
(1,111 ps, or 10,000 ps in shift) with no hold check.

At the top the bound runs from the die's reset pin to the synchronizer inside
each partition. A partition's view carries its inside path (input buffer and
synchronizer setup, about 150 ps at SS) as a setup arc against its own clock
tree, which a bound without clock latency leaves out, so the top's timing on
the views reads these paths too early. Flat timing of the whole die times
them as they are, and the top's fix stage holds each partition's reset pin
to 947 ps at SS for that reason (``flow/echo_tracker/fix_swap.tcl``).

The configuration, status and statistics transfers cross between ``core_clk``
and ``ring_clk`` through synchronized four-phase handshakes. Every path between
the two clocks has a bound of one period of the faster clock, taken without
clock latency, and no hold check. A crossing bus is therefore settled at least
one core cycle before the synchronized request or acknowledge that qualifies
it is seen.

In the functional mode sign-off holds ``scan_en`` and ``test_mode`` at 0. The
flow leaves them free and times them like a functional input (350 ps), so that
placement and repair also see the shift paths. At the top their trees span the
die and reach registers of both clocks in all six partitions, about 1.4 ns
from the pins, so the top's flow bounds paths from them by one shift period
(10,000 ps) instead. They change only between shift and capture, and the
tester leaves a whole shift period before the next clock edge. This bound is
the flow's alone, since sign-off holds both pins constant in every mode. In the shift mode both are held
at 1, which selects the scan input of every flip-flop and opens every clock
gate.

Hold margin at the partitions' pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's timing view carries its hold checks without the 5% derate of
its own clock tree and input logic, which flat timing of the whole die applies
cell by cell. On the top's routed database with the signed-off partition
inside (flat-5 in the flat timing record), flat timing found hold at the
partitions' ``rx_valid`` pins 28.6 ps worse at SS and 15.3 ps worse at FF than
the top's timing on the views. The top's ECO stage therefore repairs hold with
30 ps more hold uncertainty at the six partitions' ``core_clk`` pins, 38 ps in
all (``flow/echo_tracker/eco_settings.tcl``). This addition is the flow's
alone: the SDC and sign-off keep the clock's own 8 ps. An uncertainty set on
a pin replaces the clock's for both checks there, so the ECO sets the SDC's
30 ps of setup uncertainty on the same pins as well; with the hold value
alone, the flow timed setup into the partitions with none (top-eco-3 in the
top's ECO record).

The views leave out the same derate for setup. Flat timing of top-eco-4 read
the partitions' part of the paths from the core scan inputs 20 ps slower at
SS than the views give (the first scan flip-flop lies 311 ps down the
partition's clock tree, behind 175 ps of input buffers), so the ECO sets
50 ps of setup uncertainty on those pins, 20 ps over the SDC's 30. Sign-off
keeps 30.

Balance point at the die's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC balances each clock to the mean clock arrival at the top's own
registers, and every port budget of the top counts from it. On top-fix-4 that
mean is 888.0 ps at SS, 652.6 ps at TT and 515.0 ps at FF for ``core_clk``,
and 860.8, 630.2 and 494.0 ps for ``ring_clk``, from the clock pin (the
hand-off's clock report with the SDC's derate, the same as sign-off's figures
for ``core_clk``). The partitions' registers are clocked later, and their clock pins
earlier, by their own trees' delay. The reasons and the figures of each
corner are under Clocks and balance point in the integration notes.

Port budgets in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC counts the port budgets from the register nearest the mean clock
arrival at the registers. At the top, sign-off leaves the partitions'
registers out, since it sees the partitions as macros, and so picks a top
register. Flat timing of the whole die does the same, so that it times the
contract that the top signs off against: with the partitions' registers
counted, the reference moved 78 ps later at SS (``runs/flat_timing.rst``).
