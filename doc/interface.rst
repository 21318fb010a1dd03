Echo tracker interface
======================

This is what the echo tracker shows at its ports and registers. The function
behind them (number formats, the Kalman update and the statistics) is in the
specification, section Kalman update as implemented.

Top-level ports
---------------

Channel c runs from 0 to 5. All stream ports are on ``core_clk``, and the
ring ports on ``ring_clk``.

=======================  =====  =====  ==============================================================
port                     dir    bits   meaning
=======================  =====  =====  ==============================================================
``rx<c>_valid``          in     1      a receive bin is present
``rx<c>_sym_start``      in     1      first bin of an FFT symbol
``rx<c>_index``          in     11     subcarrier slot, 0 to 2047
``rx<c>_i``, ``_q``      in     16     receive bin, s16
``ref<c>_i``, ``_q``     in     12     reference bin, s12, sampled with ``rx<c>_valid``
``out<c>_valid``         out    1      a cancelled bin is present
``out<c>_sym_start``     out    1      copy of the bin's ``sym_start``, 0 while ``out<c>_valid`` is 0
``out<c>_index``         out    11     copy of the bin's index
``out<c>_i``, ``_q``     out    16     cancelled bin, s16
``ring_in_data``         in     8      register ring, into the top's node
``ring_in_valid``        in     1
``ring_out_data``        out    8      register ring, out of ``u_channel5``
``ring_out_valid``       out    1
``core_clk``             in     1      900 MHz
``ring_clk``             in     1      50 MHz, asynchronous to ``core_clk``
``core_rst_n``           in     1      core reset, active low
``ring_rst_n``           in     1      ring reset, active low
``scan_en``              in     1      scan shift
``test_mode``            in     1      opens every clock gate
``scan_in``              in     33     scan chains
``scan_out``             out    33
=======================  =====  =====  ==============================================================

No interface has back-pressure. Every output is driven by a register.

Streams
~~~~~~~

A bin is one cycle with ``rx<c>_valid`` high. A bin whose ``rx<c>_valid`` is
high in cycle t leaves with ``out<c>_valid`` high in cycle t+11, unless it is
dropped. Cancelled bins leave in the order of their receive bins. A bin is
dropped, with no output, when

* it arrives 1, 2 or 3 cycles after the channel's last accepted bin
  (counted in ``CLOSE_DROPS``);
* its partition is initializing its state after a core reset (counted in
  ``INIT_DROPS``);
* a core reset is asserted in the top or the partition (not counted).

Bins at indices 1920 to 2047 are cancelled and tracked like the others but
belong to no noise group and no statistics run.

Partition ports
~~~~~~~~~~~~~~~

``echo_channel`` has the stream ports without the channel number, the clock,
reset, test and ring ports, ``scan_in[4:0]`` and ``scan_out[4:0]``, and the
statistics port below. At the top, channel c's partition uses top scan chains
5c to 5c+4.

===============  =====  =====  ===========================================
port             dir    bits   meaning
===============  =====  =====  ===========================================
``stat_valid``   out    1      a beat of a group record
``stat_last``    out    1      fourth beat of a record
``stat_data``    out    40     record bits, 159 first
===============  =====  =====  ===========================================

A record is four beats on consecutive cycles. The record format and the
rules for sending one are in the specification, section Group statistics.
The first beat leaves 10 cycles after the bin that ends the run was at the
partition's pins, or up to 14 cycles after it when the record waits for the
one before it, as the second record of a bin at index 1919 does. The
partition's own bench holds every record to 16 cycles.

Register ring
-------------

The register ring, its frame format and the register map are given in the
specification, sections Register ring, Configuration crossing and Registers.
A host writes a configuration register of channel c with the frame
``0x80 | (c+1) << 4``, the address, and the two data bytes, and reads it back
with ``(c+1) << 4``, the address and two bytes of any value. The frame
returns at ``ring_out`` 7 ``ring_clk`` cycles later, with bit 3 of byte 0 set
and, for a read, the register's value in bytes 2 and 3.

A write reaches the core as part of a whole copy of the configuration, and
takes effect at the next symbol close. Status registers other than ``STATUS`` are
snapshots less than 12 ``ring_clk`` cycles old, and read 0 while the core is in
reset (specification, section Status crossing).

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - State word write-back against a read on one bank
     - The read goes first and the write waits one cycle in the bank's
       holding register. A bin sees the write-back of a bin of the same index
       that entered 18 or more cycles earlier, and never one that entered
       fewer.
   * - Two bins of one index in flight
     - Both read the same older word and the later bin's write-back wins. The
       earlier bin's update is lost. Its cancelled bin is still sent.
   * - Two bins of one group in flight
     - Every increment of the group scale lands. A bin's prediction includes
       the increment of a bin of its group that entered 15 or more cycles
       earlier.
   * - A ring write against the core's copy
     - The core receives whole copies only. A write during a transfer sets
       dirty again and starts another transfer when the first ends, so the
       core ends with the last written values.
   * - Two ring writes to one register
     - The later frame's value stands, since frames are handled in ring
       order.
   * - A configuration change against a symbol close
     - A copy that reached the core before the closing bin entered the
       partition applies from the closing bin on. A copy that arrives later
       waits for the next symbol close. Bins in flight finish with the
       configuration they started with.
   * - A ring write during a core reset
     - The write sets dirty and is transferred once the core asks for its
       copy during initialization, so the core starts with it.
   * - A core reset against a transfer
     - The core asks for a new copy when its initialization starts, so it
       ends with the current values.
   * - A ring reset against a transfer
     - The core ignores the request line from the time it sees the ring
       reset until it has seen its end. A copy that it took before then
       applies at the next symbol close, and the defaults, transferred after
       the ring reset, apply at the first close after they arrive.

Resets
------

The minimum length of each reset and what a reset of one domain alone does
are given in the specification, section Resets. Both may be asserted
together, in any order and from any state. The first access after a reset is
served as follows.

* A ring frame that starts in the first ``ring_clk`` cycle after the top's
  and the partitions' ring synchronizers release is handled normally. Frames
  that enter while a node is in reset are lost.
* A bin that arrives in the first ``core_clk`` cycle after the core
  synchronizers release is dropped and counted in ``INIT_DROPS``, because
  state initialization takes at least 256 cycles.

Seen at the pins, a bin in the third ``core_clk`` cycle after ``core_rst_n``
rises, or later, is counted in ``INIT_DROPS``, and one in the first or second
cycle may be ignored. A frame that starts in the third ``ring_clk`` cycle
after ``ring_rst_n`` rises, or later, is handled normally. The host keeps
``ring_in_valid`` low from the assertion of ``ring_rst_n`` until the third
``ring_clk`` cycle after it rises, because a node that leaves its reset with
valid high counts bytes from the middle of a frame and misframes every frame
until valid falls.
