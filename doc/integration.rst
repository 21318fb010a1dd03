Integration notes
=================

The echo tracker is delivered as one hard macro (``echo_tracker``) that
contains six placed copies of the hardened partition ``echo_channel``. The
hand-off views are the GDS, the abstract LEF, Liberty for the slow and fast
corners, the netlist, SPEF and the SDC of each mode, all built by ``make``.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz and enters on the west edge at the middle
channel. ``ring_clk`` runs at 50 MHz, asynchronous to ``core_clk``, and
enters on the north edge. In shift mode both run at 100 MHz.

Both resets are active low and synchronized inside the block, so the SoC can
drive them from any domain. ``core_rst_n`` must stay low for at least 16
``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.
After a core reset each partition needs about 256 cycles and one
configuration transfer before it accepts bins. The register ring reports
this in ``STATUS`` bit 1.

Streams
-------

The receive and reference streams enter on the west edge, channel 0
northmost, and the cancelled streams leave on the south edge, channel 0
westmost. The budgets at the pins are those of the specification: receive
bins 450 ps and reference bins 500 ps of input delay, cancelled bins 560 ps
of output delay, ring ports 9 ns, all against ``core_clk`` or ``ring_clk``
at the block's pins.

Power
-----

M8 and M9 carry power only, as a mesh that the SoC feeds at its supply bumps.
The static IR drop of 2.5% per rail is shared out as 0.5% inside a partition,
measured from its M6 power pins, and 2.0% in the top, measured from the bumps.
The top's figure assumes each rail's bumps on a 50 um square grid with 16 um
pads over the M9 straps, the sources being the strap points under each pad.
The VSS grid is offset from the VDD grid by 25 um in both directions, and both
grids are centred on the die. A SoC whose bumps are sparser must repeat the
analysis.

Every SRAM is counted at 3.5 mW, the figure for a partition's accessed bank,
because the sign-off analysis takes one figure per macro. This bounds the idle
banks' 0.3 mW from above.

Keep-out
--------

The 40 x 40 um square at the north-east corner holds the chip's process
monitor and thermal sensor. The block places no cells there and routes
nothing on M1 to M7. The SoC must not route over it on those layers either.

Test
----

Every flip-flop is on a scan chain, and ``scan_en`` with ``test_mode`` opens
every clock gate. The 33 chains are listed in the specification, section
Test. Chains of one partition are balanced within the partition, and no chain
mixes clock domains.
