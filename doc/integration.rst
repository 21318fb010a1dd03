Integration notes
=================

The echo tracker reaches the SoC as one hard macro, ``echo_tracker``,
679.914 x 423.360 um, that holds six placed copies of the hardened partition
``echo_channel`` and the top's own stream stages, statistics and ring
controller. It is built on ASAP7 with RVT and LVT cells only. The figures
below come from the databases of ``make signoff`` on a clean checkout of
60ae785, top-fix-4 for the top and p8 for the partition, unless a row names
another run (``runs/signoff.csv`` has that run's sign-off figures).

.. image:: ../runs/echo_tracker_die.png
   :width: 100%

The picture is the hand-off GDS of top-fix-4 (``make die-picture``): the six
partitions in three columns and two rows, the south row mirrored, with their
SRAM rows at the outer edges and their logic facing the middle channel, and
the keep-out at the north-east corner. The thin red lines are the top's own
M7 signal wires.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final
databases that the flow leaves in ``build/echo_tracker`` (stage ``6_fix``)
and ``build/echo_channel`` (stage ``6_eco``) and from the partition's views, and
then runs the views' check (``make handoff-check``). From an empty
``build/handoff``, ``make -j2 handoff`` at b95e8cb took 5 minutes 22 seconds,
with two tool sessions side by side of 1.4 GB at most each, at 1507c9f
about 6 minutes beside the sign-off run, and ``make handoff`` (one session at
a time) at 23a989e about 16 minutes.

=================================================  ==========================================================
file                                               content
=================================================  ==========================================================
``echo_tracker.gds``                               layout of the whole block, partitions and fill included
``echo_tracker.lef``                               abstract of the block
``echo_tracker_{slow,typical,fast}.lib``           timing model at SS, TT and FF, functional mode
``echo_tracker.v``, ``echo_channel.v``             netlists of the top and of the partition, without fill,
                                                   taps and decaps
``echo_tracker_{slow,fast}.spef``,                 parasitics of each level at SS and FF
``echo_channel_{slow,fast}.spef``
``LEVEL.MODE.CORNER.sdc``                          each level's SDC of each mode, as sign-off reads it,
                                                   at SS, TT and FF
``echo_channel.lef``, ``.gds``,                    the partition's views, as the top read them
``echo_channel_{slow,typical,fast}.lib``
``clocks.rpt``                                     insertion delays and balance point (next section)
``manifest.txt``, ``check.rpt``                    SHA-256 of every view, and the check's report
=================================================  ==========================================================

The kit has one set of RC rules, so the flow's slow and fast SPEF files are
the same extraction (they differ only in their date line). There is no TT
SPEF. The TT model and the TT SDCs read the slow one.

Layout and abstract
~~~~~~~~~~~~~~~~~~~

The flow streams the top's GDS with the partition's layout already merged in,
so ``echo_tracker.gds`` is a copy of it. The check reads it in KLayout and
finds ``echo_tracker`` as the only top cell, six placements of
``echo_channel`` with its layout, and the fill cells.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, as
for the partition. Every layer that holds a shape is obstructed over the
whole outline, which covers M1 to M8 and the keep-out with them. That
command also obstructs M9, where the power pins are. We take the M9
obstruction out again, because it would cover the straps that the SoC's
supply lands on, and M9 holds nothing else. Signal pins are on M4 (west
edge) and M5 (north and south edges). ``VDD`` and ``VSS`` are the M9 straps,
1.6 um wide, 63 of each.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own corner, from the routed top with its SPEF and the partition's view of the
same corner. With several corners loaded, the fast model would get the slow
delays. The session reads the functional SDC without its driving cell and
without its output load. ``write_timing_model`` counts the driving cell into
every arc, and it adds the SDC's 10 fF to every load index of the output
tables, which made a first model's clock-to-output 35 ps too late at SS on
``out0_valid`` at its smallest load. The test controls are left free, so the
models carry arcs for ``scan_en`` and ``test_mode``.

``write_timing_model`` also leaves out the SDC's 5% on-chip variation. Its
setup and hold checks at the inputs were optimistic by up to 110 and 102 ps
at SS (70 and 62 ps at FF), and its minimum insertion delay of ``ring_clk``
stopped at the partitions' clock pins. ``make handoff`` therefore measures
every input check again on the same database with the derate
(``scripts/port_timing.tcl``), and ``flow/scripts/handoff_model.py`` puts the
derated figures in place of the written ones, after checking that the
nominal figures equal what the tool wrote (within 0.5 ps, for all 1,844
checks). The insertion delays are measured through the partitions' own
trees. In the models:

* setup and hold at the inputs include the block's OCV;
* clock-to-output arcs are nominal, so the SoC's own derate applies to them
  as to any cell;
* insertion delays are nominal;
* each output has one arc per edge, that of its late path. The SoC's early
  derate of it lies later than the block's early path, by up to 19.5 ps at
  FF on the stream outputs and 28.9 ps on the scan outputs (see Port
  budgets). Hold at the SoC registers that take our outputs needs that much
  margin on top of the model.

SDCs
~~~~

The committed SDCs count the port budgets from the register nearest the mean
clock arrival (next section), which the sign-off tool's SDC library works
out when the SDC is read. The hand-off SDCs are those constraints as read, with
the reference register written out, one file per level, mode and corner,
since the register differs between corners. They hold the test controls at
0 in the functional mode, as sign-off does. Read onto the hand-off netlist
and SPEF, they give sign-off's slacks: the top's functional setup at SS
+13.0 ps and hold at FF +4.0 ps, the partition's +0.7 and +5.0 ps.

Check
~~~~~

``scripts/check_handoff.py`` reads every view in the tool that consumes it
and compares the models with the routed top. It fails when a view is
missing, a tool exits with an error or the comparison finds a port or arc
on one side only.

* LEF: pins on the specification's edges, in channel order, one for each
  port of the netlist; M1 to M7 obstructed over the keep-out; ``VDD`` and
  ``VSS`` on M9 and clear of obstructions; both abstracts read in OpenROAD.
* Liberty: all six files read in OpenSTA.
* GDS: top cells, partition placements and fill in KLayout.
* Netlists: ``hierarchy -check`` of the top with six partitions in Yosys.
* SPEF and SDC: each level's SPEF read onto its netlist in OpenSTA, with no
  loaded net left unannotated, and its SDCs of the same corner read after it.
* Port timing: at SS and FF, every input's setup and hold margin and every
  output's clock-to-output at 10 fF, per clock and edge, timed once on the
  routed top (hand-off netlist, SPEF and partition views, 5% OCV) and once
  on the model, as a SoC reads it (the model in a wrapper, 5% derate on its
  arcs). The tolerance is 2 ps, which leaves room for the interpolation of
  the output tables between their load indices. The early clock-to-output
  may lie later in the model by at most 60 ps.

On top-fix-4 and p8 (``make handoff`` at 23a989e), in ps:

=================================  ====================================  ====================================
figure                             SS                                    FF
=================================  ====================================  ====================================
input setup, 924 checks            0.00                                  0.00
input hold, 920 checks             0.00                                  0.00
late clock-to-output, 624 arcs     -0.70 (``out0_q[3]``)                 -0.72 (``out0_q[3]``)
insertion delay, 8 figures         0.00                                  0.00
early clock-to-output, 624 arcs    model later by up to 47.2             model later by up to 28.9
                                   (``scan_out[31]``)                    (``scan_out[32]``)
=================================  ====================================  ====================================

The check was seen to fail on bad copies of a small synthetic block
(``tests/cases/handoff``, written by ``tests/cases/make_handoff_cases.py``).
With a west pin moved 2 um into the block it fails ``lef:edges``
(``rx1_valid on no edge``), with one setup check 30 ps larger in the slow
model it fails ``timing:slow:setup`` (``worst +30.00 ps at rx0_valid rise``),
and with a SPEF removed it fails ``files``. ``tests/test_handoff_check.py``
runs all three and the good block, which passes. The TT model is read but not
compared.

Clocks and balance point
------------------------

``core_clk`` enters on the west edge at the middle channel, ``ring_clk`` on
the north edge over the middle column. Both run through the top's trees to
the top's registers and to the six partitions' clock pins on the middle
channel, and through the partitions' own trees to their registers. The port
budgets count from the balance point, the mean clock arrival at the top's own
registers, which the SoC's tree should meet with its own launch and capture
registers. The SDCs name the top register nearest that mean.

Insertion delays of top-fix-4 with p8, from ``build/handoff/clocks.rpt`` of
``make handoff`` at 23a989e (the hand-off netlist, SPEF and SDC of each
corner, with the SDC's 5% derate; rising edges, ps from the edge at the
block's clock pin):

========  =========================  =======  =======  =======  =======  =======  =======
clock     sinks                      SS                         FF
--------  -------------------------  -------------------------  -------------------------
\                                    early    mean     late     early    mean     late
========  =========================  =======  =======  =======  =======  =======  =======
core_clk  4,439 top registers        738.7    888.0    1080.6   421.1    515.0    636.5
core_clk  6 partition clock pins     529.7    587.7    651.5    283.3    326.9    361.4
ring_clk  378 top registers          777.4    860.8    1175.8   446.0    494.0    676.9
ring_clk  6 partition clock pins     540.6    631.9    742.0    335.4    374.3    422.1
========  =========================  =======  =======  =======  =======  =======  =======

At TT the mean arrival at the top's registers is 652.6 ps for ``core_clk``
and 630.2 ps for ``ring_clk``. The ``core_clk`` means are the figures that
sign-off's clocks check reported for the same database (0.888, 0.6526 and
0.515 ns at SS, TT and FF). The reference registers are
``out0_i[3]$_DFF_P_`` at SS, ``g_channel[1].north_bins[24]$_DFF_P_`` at TT
and ``g_channel[1].u_input_edge.in_data[63]$_DFF_P_`` at FF for
``core_clk``, and ``u_control.stats_ring[65]$_SDFF_PP0_`` at every corner
for ``ring_clk``.

Inside a partition the tree adds, from its pin (p8's views, nominal, rising
edge):

========  ===============  ===============  ===============
clock     SS               TT               FF
========  ===============  ===============  ===============
core_clk  271.4 to 419.7   195.1 to 315.0   151.0 to 266.1
ring_clk  193.6 to 264.4   143.1 to 192.9   113.7 to 150.9
========  ===============  ===============  ===============

We balance the SoC to the top's registers and not to the mean over every
register of the die, for three reasons. The receive, reference,
cancelled-bin and ring ports meet a top register first or last (the input
and output edge registers and the ring controller). The scan ports of the
partitions' chains reach the partitions' pins directly, and sign-off times
them through the views against the same reference, while the resets are
bounded from the pin alone. Sign-off counts the budgets from that mean and holds each of the
687 ``core_clk`` port registers within 55.6 ps of it (49.5 ps at most on
top-fix-4 at SS, 39.3 ps at FF, at ``out5_i[3]``). The partitions' registers lie later, and
counted from their mean the input budgets would shrink by the difference.
With the die's mean as the reference (``FLAT_DIE_MEAN=1``), flat timing of
top-eco-5 in the functional mode at SS fails setup by 41.5 ps at
``ref1_i[8]`` and 35.8 ps at ``scan_in[28]``. Counted from the top's
registers it passes at SS and FF in both modes, on top-eco-5, top-fix-2
and top-fix-4.

Hold on the receive and reference inputs needs delay cells (933 HB4 at the
top's clock tree stage, ``runs/hold_buffers.rst``). Each ``-min`` is 0 at the
reference register, which sign-off takes with the early derate and no credit
for the tree that it shares with the capture register, while the capture
register takes the late derate: on ``ref1_i[8]`` at FF the reference is
clocked at 486.9 ps and the capture register at 557.2 ps. The port registers
can not be clocked earlier by that much within the 55.6 ps that sign-off
allows them, and we expect an earlier input register to move the same need
to the partitions' input pins, which it drives (not tried). The cells stay, and an SoC that
gives the inputs a hold margin of its own can have them taken out.

Flat timing of the whole die in ``make signoff`` at 60ae785 put the mean
arrival at the partitions' 42,594 ``core_clk`` registers at 891.8 ps early
and 1,034.2 ps late at SS, against 825.6 and 950.4 ps at the top's, and it
passes at SS and FF in both modes (``runs/flat_timing.rst``). The
models give the insertion delay from the clock pin to the earliest and the
latest register of the block, the partitions' registers included, without derate:
``core_clk`` 735.4 to 1,110.4 ps at SS and 423.4 to 668.6 ps at FF on
top-eco-5, 733.6 to 1,107.5 ps at SS and 421.1 to 668.5 ps at FF on
top-fix-2, and 754.0 to 1,013.1 ps at SS and 432.9 to 598.8 ps at FF on
top-fix-4.

Port budgets
------------

The receive, reference, cancelled-bin and ring budgets are the
specification's, and the scan budgets are the design's own. Each counts from
the balance point of the port's clock.

=================================================  =========  ===========  ============
ports                                              clock      input (ps)   output (ps)
=================================================  =========  ===========  ============
``rx<c>_*``                                        core_clk   450
``ref<c>_*``                                       core_clk   500
``out<c>_*``                                       core_clk                560
``ring_in_*``, ``ring_out_*``                      ring_clk   9,000        9,000
``scan_in``, ``scan_out`` of chains 5c+4 and 32    ring_clk   9,000        9,000
other ``scan_in``, ``scan_out``                    core_clk   250          250
=================================================  =========  ===========  ============

Every ``-min`` delay is 0, so each input must hold its value for the
receiving register's whole hold time after the balance point. Both clocks
have 30 ps of setup and 8 ps of hold uncertainty. Both resets enter
synchronizers and are bounded by one core period from the pin, with no hold
check. In the functional mode ``scan_en`` and ``test_mode`` must stay at 0.

The models give each port's timing against the edge at the block's clock
pin. By port group, the largest setup and hold margins at the inputs (the
time before and after the edge within which data must not change), the
latest clock-to-output at SS and the earliest at FF at 10 fF, with the
amount by which the model's early arc lies later than the routed top's:

.. include:: port_timing.rst

Pin map
-------

.. include:: pin_map.rst

Resets
------

Both resets are active low and asynchronous to the block. Each enters its
own two-stage synchronizer in every partition and in the top, so the SoC can
drive it from any domain. ``core_rst_n`` must stay low for at least 16
``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.
Either may be asserted alone, or both together in any order. After a core
reset each partition writes its state banks for 256 cycles and loads its
configuration from the ring before it accepts bins, and bins that arrive
meanwhile are dropped and counted. ``STATUS`` bit 1 shows the
initialization. What a reset of one domain alone does is given in the
specification, section Resets.

Power
-----

The block has one supply, ``VDD`` with its return ``VSS``. Sign-off's power
check took the bench's workload run, all six channels at one bin every 4
cycles from 700 to 34,700 ns, at TT (0.7 V), with the extracted parasitics:

===============================  ===========  ==============================================
item                             power (mW)   run
===============================  ===========  ==============================================
block, on ``VDD`` and ``VSS``    366.9        top-fix-4 sign-off
each partition                   60.22        p8 sign-off
top's own cells                  5.5          top-fix-4, the block less six partitions
leakage, each partition          1.05         p8 sign-off
leakage, top's own cells         0.010        top-fix-4 sign-off
===============================  ===========  ==============================================

The block thus draws about 524 mA on ``VDD`` at 0.7 V, returned on ``VSS``,
and leaks about 6.3 mW. Each SRAM counts at 6.06 mW, the 3.5 mW of an
accessed bank from the specification plus the 2.56 mW that its typical
Liberty gives for the workload, and the eight banks are 48.5 mW of a
partition's 60.22 mW (p8 sign-off; run record Static IR drop, section Power).

IR drop and bumps
-----------------

The specification's 2.5% of static drop per rail is shared out, because the
levels' drops add: 0.5% inside a partition, from its M6 power pins, and 2.0%
in the top, from the SoC's supply bumps to the partitions' pins.

=====  ==================================  ==================================
rail   top, from the bumps (top-fix-4)     partition, from its pins (p8)
=====  ==================================  ==================================
VDD    1.24% (8.69 mV), in ``u_channel1``  0.316% (2.21 mV), SRAM bank 0
VSS    1.11% (7.78 mV), in ``u_channel5``  0.281% (1.96 mV), SRAM bank 1
=====  ==================================  ==================================

The top's figure assumes each rail's bumps on a 50 um square grid with 16 um
pads over the M9 straps, the VSS grid offset from the VDD grid by 25 um in
both directions and both grids centred on the die (first VDD pad at
14.957, 11.68 um). The sources are the points of the M9 straps under each
pad: 126 VDD pads (1,800 points) and 104 VSS pads (1,600 points). With the M9
straps of a rail 10.8 um apart, every pad covers at least one strap of its
own rail wherever it falls. A SoC whose bumps are sparser, or fed through a
single point each, must repeat the analysis.

Keep-out
--------

The 40 x 40 um square at the north-east corner holds the chip's process
monitor and thermal sensor. The block places no cells there and routes
nothing on M1 to M7 there, and ``u_channel4``, which abuts it, has its ring
pins 141 um further south. M8 and M9 of the block run over it. The
abstract obstructs M1 to M8 over the whole outline, so the SoC's router stays
out of the keep-out too. The sensor lies inside the block's outline, so the
SoC has to place it as a macro that overlaps the block and take its own pins
and wires out of that corner on M1 to M7.

Test
----

Every flip-flop is on one of 33 chains, and no chain mixes clock domains. In
shift, ``scan_en`` and ``test_mode`` are held at 1, which opens every clock
gate, and each chain shifts at 100 MHz on its own clock. Every stage inverts,
so a chain of odd length returns its input inverted.

=========  =========================  =========  =========  =======
chains     part                       clock      flops      inverts
=========  =========================  =========  =========  =======
5c         channel c, chain 0         core_clk   1,771      yes
5c+1       channel c, chain 1         core_clk   1,773      yes
5c+2       channel c, chain 2         core_clk   1,772      no
5c+3       channel c, chain 3         core_clk   1,775      yes
5c+4       channel c, ring node       ring_clk   341        yes
30         top, west half             core_clk   2,219      yes
31         top, east half             core_clk   2,220      no
32         top, ring controller       ring_clk   378        no
=========  =========================  =========  =========  =======

The lengths are those of the chain reports of p6 and top-eco-5, and the same
on p7, top-fix-2, p8 and top-fix-4. In ``make signoff`` at 60ae785 the shift
simulation (``scripts/scan_shift.py``) shifted a
pattern through all 33 chains of the top's netlist with the six partition
netlists inside. A load of the longest chain takes 2,220 cycles, 22.2 us at
100 MHz.

Estimates from the SRAM model
-----------------------------

The state-bank SRAM (``fakeram_256x128``) has an abstract and a typical
timing view only, with no layout. Its cell delays get a 10% derate at every
corner instead of the 5% of the rest, so the partition's timing through the
SRAMs at SS and FF is an estimate. No port path of the block passes through
an SRAM (OpenSTA finds no path from an input of the partition to an SRAM pin
or from an SRAM to an output), so the models' port arcs do not rest on it,
but the partition's internal slack does. The power and IR figures above are
estimates too, because they count each SRAM with its typical view's power and
the specification's 3.5 mW. The SRAMs appear in the GDS as empty cells, so
the SoC's DRC and LVS see them as black boxes.

Partition views
---------------

The partition's views are shipped as the top read them. They share the
model's first two faults: their input checks carry no OCV (the top's ECO
stage covers this with added uncertainty at the partitions' clock pins, see
the specification, section Hold margin at the partitions' pins), and their
clock-to-output arcs include the partition SDC's 4 fF output load, which
makes them about 14 ps late at SS (``out_i[0]`` 508.8 ps at 1.44 fF against
494.7 ps measured on p6). Flat timing of the whole die, which does not use
the views, passed in the sign-off run.
