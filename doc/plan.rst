Echo tracker specification
==========================

The echo tracker cancels the upstream echo of the six full-duplex channels of a
DOCSIS 4.0 node in the frequency domain. For every receive bin from the FFT it
predicts the echo from the aligned reference bin and a per-subcarrier Kalman
estimate of the echo coefficient, subtracts it, and sends the cancelled bin to
the OFDMA demodulator. The innovation then updates the estimate.

We build it as six identical hardened partitions (``echo_channel``, instances
``u_channel0`` to ``u_channel5``) under one top level (``echo_tracker``), on
ASAP7 with RVT and LVT cells only, at 900 MHz. A channel is 96 MHz wide and
carries 1,920 active subcarriers at 50 kHz spacing, so the FFT delivers one bin
every 4.39 core cycles on average (204.8 Msps against 225 MHz of bin slots).
A partition takes one bin every 4 cycles at most.

This document is the specification. The bit-exact reference model
follows it step by step, and the bench compares the RTL with the model bin for
bin. The echo tracker interface document lists every port and what a host sees
when requests meet.

Names
-----

These names are used in every file, SDC and sign-off configuration.

============================  =========================================
item                          name
============================  =========================================
levels                        ``echo_tracker`` (top), ``echo_channel``
clocks                        ``core_clk`` (900 MHz), ``ring_clk`` (50 MHz)
resets, active low            ``core_rst_n``, ``ring_rst_n``
modes                         ``func``, ``shift``
sizing constant               ``echo_pkg::NOISE_GROUPS``
============================  =========================================

Normal operation
----------------

A bin enters the partition with its index (0 to 2047), its receive value
``rx`` and its reference value ``ref``. The partition reads the subcarrier's
128-bit state word from the state bank, which holds the predicted echo
coefficient ``h' = sat16(h + d)`` and the drift ``d``, forms the echo ``h' * ref``
and subtracts it from ``rx``.
The result ``e`` is the cancelled bin and also the innovation. Alongside, the
Kalman update predicts the covariance, forms the innovation variance ``S``,
its reciprocal and the two gains, and writes the updated state word back,
with the coefficient already predicted for the subcarrier's next bin.
The noise estimator turns the normalized innovation (NIS) into a per-group
scale of the process noise, which the next bins of the group use.

Timing is driven by the bin's valid, not by a fixed phase: bins may arrive 4,
5 or more cycles apart. Every pipeline stage is clock-gated by its own valid
bit, so an idle partition draws almost no clock power.

Pipeline
~~~~~~~~

Stages are counted from the partition's input register (c0). A bin that is
in c0 in cycle t is in stage ck in cycle t + k.

======  =============================================  =====================================
stage   sequencer and cancel path                      Kalman update and noise estimator
======  =============================================  =====================================
c0      input register; acceptance; group number       symbol tracking
c1      bank select, SRAM address; group scale read
c2      state word from the 8:1 read mux               process noise ``q11``, ``q22``
c3      complex multiply ``h' * ref``, first stage     ``P' = F P F^T + Q``, bounded
c4      complex multiply, second stage                 ``a * p11'``, first stage
c5      ``e = rx - echo``                              ``a * p11'``, second stage
c6      output register                                ``S``, floored
c7-c8                                                  normalize ``S``, seed; ``conj(ref) e``; ``|e|^2``
c9-c12                                                 Newton step, two multiplies of two stages
c13-14                                                 gains ``k1``, ``k2``; NIS
c15                                                    group scale read-modify-write
c15-17                                                 ``h``, ``d`` and covariance update; next ``h' = h + d``
c18                                                    state word written back
======  =============================================  =====================================

The RTL may move work between stages, except for these points, which are
visible and which the model follows exactly:

* the cancelled bin leaves the partition's output register in stage c6;
* the group scale is read in c1 and written in c15;
* the state word is read in c1 and written in c18.

Visibility rules
~~~~~~~~~~~~~~~~

Let bins m and n enter c0 in cycles t_m < t_n, and let D = t_n - t_m.

* **Group scale.** Bin n's prediction uses bin m's scale increment when
  D >= 15, and not when D < 15. Every increment lands, because the write is a
  read-modify-write of the current scale in c15 with an increment formed from
  the bin's own NIS and the configuration alone. At full rate (D = 4 between
  neighbours of one group) bin n+4 sees bin n, and bin n+3 does not.
* **State word.** Bin n reads bin m's written-back word when D >= 18, for the
  same index. When D < 18 both read the same older word and the later
  write-back wins. At D = 17 the write-back and the read meet on the bank in
  the same cycle; the read goes first and the write waits one cycle in the
  bank's holding register. Bins are at least 4 cycles apart, so one holding
  register per bank is enough.

Acceptance
~~~~~~~~~~

A bin is accepted when the partition is out of reset and out of state
initialization, and at least 4 cycles have passed since the last accepted bin.
A bin that arrives 1, 2 or 3 cycles after the last accepted bin is dropped and
counted in ``CLOSE_DROPS``. A bin that arrives during state initialization is
dropped and counted in ``INIT_DROPS``. A dropped bin produces no output and
changes no state, symbol or statistic. Bins at the ports while a partition's
core reset is asserted are ignored and not counted.

Number formats
--------------

All arithmetic is on two's complement integers. "sat16" saturates to
-32768..32767, ``>>>`` is an arithmetic shift right (floor), and ``rnd(x, k)``
is ``(x + 2^(k-1)) >>> k``.

=========================  ======  ============  =====================================
quantity                   bits    LSB           note
=========================  ======  ============  =====================================
``rx``, ``e``, ``out``     s16     2^-15         full scale 1.0
``ref``                    s12     2^-11         full scale 1.0
``h``, ``h'``, ``d``       s16     2^-14         range -2 to 2
``p11``, ``p22``           u15     2^-18         stored in s16 fields, never negative
``p12``                    s16     2^-18
``a = |ref|^2``            u16     2^-14         ``min((ref_i^2 + ref_q^2) >> 8, 65535)``
``S``                      u30     2^-30         innovation variance
``pinn``                   u16     2^-14         smoothed ``|e|^2``
group scale ``s``          u16     2^-12         1.0 = 4096
NIS                        u16     2^-8
=========================  ======  ============  =====================================

State word
~~~~~~~~~~

Each of the 2,048 slots holds one 128-bit word, bit 127 first:

=========  ========  ==========================
bits       field     format
=========  ========  ==========================
127:112    ``hp_i``  s16, ``sat16(h_i + d_i)``
111:96     ``hp_q``  s16, ``sat16(h_q + d_q)``
95:80      ``d_i``   s16
79:64      ``d_q``   s16
63:48      ``p11``   s16, 0 to 32767
47:32      ``p12``   s16
31:16      ``p22``   s16, 0 to 32767
15:0       ``pinn``  u16
=========  ========  ==========================

The word keeps the coefficient predicted for the slot's next bin, not the
updated level itself, so the read side forms no add between the SRAM and the
multiply. Slot ``index`` lives in bank ``index[10:8]`` at row ``index[7:0]``.
After a core reset every word is set to ``h' = d = 0``, ``p11 = 16384``, ``p12 = 0``,
``p22 = 256``, ``pinn = 0``.

Kalman update as implemented
----------------------------

The state per subcarrier is a level ``h`` and a drift ``d`` of the complex echo
coefficient, with the transition ``F = [[1, 1], [0, 1]]``. The covariance
``P = [[p11, p12], [p12, p22]]`` is real and shared by I and Q, so the
measurement update uses ``a = |ref|^2``. ``R_NOISE``, ``Q_LEVEL`` and the
covariance terms are powers of the complex value (the I and Q variances
added), so ``S`` is the expected ``|e|^2`` and a consistent filter has a mean
NIS of 1.0. The steps below are those of the model;
``cfg`` is the configuration in force for the bin (see Configuration).

Group and process noise
~~~~~~~~~~~~~~~~~~~~~~~

For ``index < 1920`` the group is ``g = (index * NOISE_GROUPS) / 1920``
(integer division). The RTL forms it as ``(index * NOISE_GROUPS * 139811) >> 28``,
which is exact for every index up to 1919 and every NOISE_GROUPS from 16 to 40.
With 32 groups each group holds 60 subcarriers; with N groups each holds
1920/N rounded down or up. Bins at indices 1920 to 2047 are cancelled and
tracked but have no group: they use a scale of 1.0 and update no group.

::

    s   = scale[g] if index < 1920 else 4096
    q11 = min((s * cfg.q_level) >> 12, 65535)
    q22 = q11 >> cfg.q_drift_shift

Prediction (c2 to c3)
~~~~~~~~~~~~~~~~~~~~~

The coefficient's prediction ``hp = sat16(h + d)`` was made when the word was
last written (see below), so ``hp_i`` and ``hp_q`` are read as they stand::

    p11p = clamp(p11 + 2*p12 + p22 + q11, 0, cfg.p_cap)
    p22p = clamp(p22 + q22, 0, cfg.p_cap)
    p12p = clamp(p12 + p22, -min(p11p, p22p), min(p11p, p22p))

The last line is the covariance bound. Limiting ``|p12|`` to the smaller
diagonal term keeps ``p12^2 <= p11 * p22``, so P stays positive semidefinite
after every prediction and, with the same bound below, after every update.

Cancel path (c3 to c6)
~~~~~~~~~~~~~~~~~~~~~~

::

    echo_i = sat16(rnd(hp_i*ref_i - hp_q*ref_q, 10))
    echo_q = sat16(rnd(hp_i*ref_q + hp_q*ref_i, 10))
    e_i    = sat16(rx_i - echo_i);  e_q = sat16(rx_q - echo_q)
    out    = e if cfg.cancel_enable else rx

Innovation variance and reciprocal (c4 to c12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    a     = min((ref_i^2 + ref_q^2) >> 8, 65535)
    floor = max(cfg.r_min, 1) << 10
    S     = max(((a * p11p) >> 2) + (cfg.r_noise << 10), floor)

S is at least 1024, so its leading one is at bit n with 10 <= n <= 29. The
reciprocal is a table seed and one Newton step::

    M  = (S << (29 - n)) >> 14           # 16 bits, 2^15 <= M < 2^16, m = M / 2^15
    j  = (M >> 8) & 127
    Y0 = T[j],  T[j] = round(2^24 / (257 + 2*j))   # 1/m at the cell's centre, 2^-16
    t  = (M * Y0) >> 15
    u  = 2^17 - t
    Y1 = min((Y0 * u) >> 16, 65535)       # 1/m in units of 2^-16

``round`` rounds halves up. Then 1/S = Y1 * 2^(14 - n) in real terms, with S
read in its own LSB of 2^-30.

Gains, NIS and update (c13 to c17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    k1  = min((p11p * Y1) >> 15, 65535)                    # u16
    k2  = clamp((p12p * Y1) >>> 15, -32768, 32767)         # s16
    G_i = ref_i*e_i + ref_q*e_q;  G_q = ref_i*e_q - ref_q*e_i      # conj(ref) e
    ee  = e_i^2 + e_q^2                                    # u32
    nis = min((ee * Y1) >> (8 + n), 65535)                 # NIS, 2^-8
    low = a < cfg.ref_thresh

When ``low`` is false::

    h_i = sat16(hp_i + sat16(rnd(k1 * G_i, n + 1)));  h_q likewise
    d_i = sat16(d_i  + sat16(rnd(k2 * G_i, n + 1)));  d_q likewise
    ak1 = min(shl(a * k1, 13 - n), 65536)                 # a*k1 in 2^-16, 0 to 1
    ak2 = clamp(shl(a * k2, 13 - n), -65536, 65536)
    p11 = max(p11p - ((ak1 * p11p) >> 16), 0)
    p22 = max(p22p - ((ak2 * p12p) >>> 16), 0)
    p12 = clamp(p12p - ((ak1 * p12p) >>> 16), -min(p11, p22), min(p11, p22))
    pinn = pinn + ((min(ee >> 16, 65535) - pinn) >>> cfg.pinn_shift)
    hp_i = sat16(h_i + d_i);  hp_q = sat16(h_q + d_q)      # for the next bin
    if index < 1920:
        scale[g] = clamp(scale[g] + ((nis - cfg.nis_target) >>> cfg.nis_shift), 64, 65535)

``shl(x, k)`` shifts left by k when k >= 0 and arithmetically right by -k when
k < 0. The scale update is the read-modify-write of c15.

When ``low`` is true the reference is too weak to observe the echo. Then
``hp``, ``d``, ``p12``, ``p22`` and ``pinn`` are written back unchanged, so the
coefficient is not advanced by the drift again, ``p11 = min(p11 + q11,
cfg.p_cap)``, and no group is updated.
A subcarrier whose reference stays at zero for many symbols therefore keeps
its last coefficient and drift, and only its level uncertainty grows to the
cap; when the reference returns, the first update corrects the level and leaves
the drift nearly alone, because ``p12`` has not grown.

The written-back word is ``{hp_i, hp_q, d_i, d_q, p11, p12, p22, pinn}``.
Storing ``h + d`` instead of ``h`` changes no output: a word written with
``h`` and ``d`` was always read back as ``sat16(h + d)``, and a low-reference
bin keeps both fields. The model's cases are the same bit for bit under both
forms.

Noise estimator
---------------

The estimator holds ``NOISE_GROUPS`` 16-bit scales, each 4096 after a core
reset. A scale rises when the normalized innovation of its group exceeds the
target, which raises the process noise of the group and lets the filter follow
a temperature step faster, and falls when the filter over-estimates the
innovation. The visibility rule above states which bins see which updates.

Group statistics
~~~~~~~~~~~~~~~~

The estimator also sums, over each run of accepted bins of one group, five
per-bin powers (all u16, LSB 2^-14 except drift)::

    pref   = a
    pecho  = min((echo_i^2 + echo_q^2) >> 16, 65535)
    prx    = min((rx_i^2 + rx_q^2) >> 16, 65535)
    pres   = min((e_i^2 + e_q^2) >> 16, 65535)
    pdrift = min((d_i^2 + d_q^2) >> 16, 65535)   # d as read, LSB 2^-12

A run is a sequence of accepted bins with indices below 1920 of one group
within one symbol. It ends, and the partition sends a group record, when

* an accepted bin of another group arrives (the bin starts the next run);
* the symbol closes (the record has the close flag);
* the run's bin had index 1919, the channel's last active index (close flag;
  the record leaves right after that bin, so the last run is reported even when
  the FFT stops).

A symbol close with an empty run sends nothing. Bins at 1920 to 2047 belong to
no run and end one only by closing the symbol.

A record has 160 bits, sent in four beats of 40 bits on ``stat_data``, bit 159
first, with ``stat_valid`` high on all four beats and ``stat_last`` on the
fourth:

=========  ===================  =====================================
bits       field
=========  ===================  =====================================
159        close                the record ends the symbol's statistics
158        zero
157:152    group
151:140    bins                 accepted bins in the run
139:112    ``sum pref``         28 bits
111:84     ``sum pecho``
83:56      ``sum prx``
55:28      ``sum pres``
27:0       ``sum pdrift``
=========  ===================  =====================================

One bin can end two runs (its predecessor's and, at index 1919, its own). The
second record then follows the first directly. The next bin can not end a run
before that, because after index 1919 the open run is empty.

Symbols
-------

A symbol opens with the first accepted bin after a core reset, and closes at
an accepted bin that has ``sym_start`` set or whose index is not greater than
the previous accepted bin's index. That bin opens the next symbol. Counters:

* ``SYMBOLS`` counts closes.
* ``MISSING_STARTS`` counts closes made by a non-increasing index without
  ``sym_start``.
* ``EARLY_STARTS`` counts closes made by ``sym_start`` before the open symbol
  has had a bin at index 1919.

A pending configuration takes effect at a symbol close: the closing bin and
every later bin use it, while bins already in flight finish with the old one.

Top level
---------

The top holds, for each channel, two input pipeline stages (one at the west
pins, one at the partition's input edge), two output stages (one at the
partition's output edge, one at the south pins), the channel statistics unit
and the register ring's top node.

Cancel latency from the west pins to the south pins is 11 cycles: a bin whose
``rx<c>_valid`` is high in cycle t appears with ``out<c>_valid`` in cycle t+11.

========================================  ======
stage                                     cycles
========================================  ======
top input register at the west pins       1
top register at the partition's input     1
partition c0 to c6                        7
top register at the partition's output    1
top output register at the south pins     1
total, against the limit of 12            11
========================================  ======

Channel statistics
~~~~~~~~~~~~~~~~~~

For each channel the statistics unit adds the five sums of every record. On a
record with the close flag it computes three log-domain figures of the
symbol, latches them into the channel's registers, increments the channel's
symbol count and clears the sums. With ``L(x) = 256*floor(log2 x) + f``, where
``f`` is the 8 bits below the leading one of x (zeros below bit 0, so
``L(5) = 576``, and ``L(0) = 0``):

=============  =================================  ==================================
register       value                              meaning
=============  =================================  ==================================
``ERL``        ``L(sum pref) - L(sum pecho)``     echo-return loss, log2 in 2^-8
``CANCEL``     ``L(sum prx) - L(sum pres)``       cancellation (ERLE), log2 in 2^-8
``DRIFT``      ``L(sum pdrift)``                  drift power, log2 in 2^-8
``STAT_SYMS``  symbols closed, modulo 2^16
=============  =================================  ==================================

Multiply a log2 figure by 3.0103/256 to read it in dB. For example, with a
reference of 1.0 and an echo path of -20 dB, ``ERL`` reads about 1701
(6.64 in log2, 20 dB).

Register ring
-------------

Control is an 8-bit daisy chain on ``ring_clk``: ``ring_in_data`` and
``ring_in_valid`` enter the top's node, pass through ``u_channel0`` to
``u_channel5`` in that order and leave at ``ring_out_data`` and
``ring_out_valid``. Each node adds one ``ring_clk`` register, so a frame
leaves 7 cycles after it entered.

A frame is 4 bytes on consecutive cycles with valid high. A node counts bytes
while valid is high and restarts at 0 when valid is low, so frames may follow
each other directly. A frame cut short writes nothing. Its bytes pass on,
changed as in a whole frame.

=====  ===========================================================
byte   content
=====  ===========================================================
0      bit 7 write, bits 6:4 hop count, bit 3 done, bits 2:0 zero
1      register address
2      data bits 15:8
3      data bits 7:0
=====  ===========================================================

A node whose frame has done clear and hop count 0 takes it: for a read it
replaces bytes 2 and 3 with the register's value, for a write it writes bytes
2 and 3 into the register when byte 3 arrives, and in both cases it sets done.
A node that sees done clear and a hop count above 0 passes the frame with the
hop count less one. Frames with done set pass unchanged. Hop count 0 reaches
the top's node, and hop count c+1 reaches channel c. A frame that leaves with
done clear found no node. An address that the node does not decode reads 0 and
ignores writes; bits above a register's width read 0.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The partition's configuration registers live on ``ring_clk``. Every ring
write to the node sets dirty, whatever its address. When the node is idle
(request and synchronized acknowledge both low) and dirty is set, it copies
every configuration register into a frozen copy, clears dirty and raises its
request. The core synchronizes the request, takes the frozen copy on its
rising edge, and raises its acknowledge, which it lowers again after the
request falls. The node lowers
the request when it sees the acknowledge, and becomes idle when the
acknowledge has fallen. Writes during a transfer set dirty again and start
another transfer afterwards, so every write reaches the core whole. The frozen
copy changes only when a transfer starts, so the core never samples a bus in
motion.

The core keeps the copy as a staged configuration and makes it the
configuration in force at the next symbol close (see Symbols). During state
initialization it loads the copy directly instead. A write reaches a running
core within 6.3 ``ring_clk`` cycles after byte 3 passes the node, or within
8.3 cycles if every synchronizer takes its third cycle. The longest wait comes
from a write on the edge at which a transfer starts, which goes with the next
transfer.

Status crossing
~~~~~~~~~~~~~~~

Each node keeps asking its core side for a snapshot of the status counters in a
four-phase handshake of the same kind. The counters are copied in the core
domain on the request, held until the next request, and copied into the ring
registers on the acknowledge. The top's node carries the channel statistics
the same way. Status registers other than ``STATUS`` are read from this copy.

A status read returns a snapshot taken less than 12 ``ring_clk`` cycles before
the node replaces byte 2 of the frame, and less than 9 at the rated clocks,
where the ring side's synchronizers never take a third cycle. A bin at the
partition's pins in ``core_clk`` cycle t is counted in every snapshot taken
from the start of cycle t+3 on (t+5 from the top's pins). The channel figures
of a close record are in the top's snapshot from the 21st ``core_clk`` edge
after its bin was at the top's pins, and from the 25th when the record waits
behind another.

While the core is in reset, the counters and channel figures read 0. A ring
reset also clears the copy, so a read whose byte 2 reaches the node before
the ninth ``ring_clk`` edge after ``ring_rst_n`` rises can return 0. Later
reads return a snapshot.

Resets
------

Each domain has its own reset synchronizer (two ``sync_2ff`` stages) in every
partition and in the top. Registers use the synchronized reset synchronously,
since no ASAP7 scan flop has an asynchronous reset. A reset acts two to three
cycles of its clock after the pin falls and ends two to three cycles after it
rises.

Minimum lengths
~~~~~~~~~~~~~~~

==============  ==========================  ===============================================
reset           minimum low time            what it must clear
==============  ==========================  ===============================================
``core_rst_n``  16 ``core_clk`` cycles      synchronizer (3), pipelines (1), acknowledge seen
                                            low at the ring node is not required
``ring_rst_n``  4 ``ring_clk`` cycles       synchronizer (3); the core sees the request fall
                                            and lowers its acknowledge (under 10 ns)
==============  ==========================  ===============================================

Both may be asserted together, in any order, from any state.

Core reset alone
~~~~~~~~~~~~~~~~

All core registers of the partition and the top return to their reset values:
pipelines empty, counters zero, statistics zero, staged configuration empty.
Bins in flight are lost. The partition then initializes its state: it writes
the initial word into all 256 rows of the eight banks (256 cycles), sets every
group scale to 4096, and raises its configuration want, which the ring node
sees as a write and answers with a transfer. Initialization ends when the
banks are written and a configuration has been loaded, or, if the ring domain
is in reset, when the banks are written; the configuration in force is then
the reset defaults. It ends 257 ``core_clk`` cycles after the partition's core
reset synchronizer releases, and up to 278 cycles after it when a ring reset
ends during initialization, because the core then waits for the default
configuration. Bins during initialization are dropped and counted. The
configuration registers on the ring keep their values, and STATUS shows the core in reset while it
is.

Ring reset alone
~~~~~~~~~~~~~~~~

All ring registers return to their defaults, frames in the ring are lost, and
dirty is set, so the defaults are transferred to the core when the reset
ends. While the ring is in reset, and
until it has seen the synchronized end of the ring reset, the core ignores the
request line, so a reset during a transfer never delivers a mix of old and
default bits nor a spurious request. The configuration in force in the core
changes only at symbol closes. A copy staged before the ring reset still
applies at the next symbol close, and the defaults at the first close after
they arrive.

Registers
---------

Partition node (hop count c+1 for channel c), all 16 bits wide unless noted.
Configuration registers are read and write; status registers are read only.

=======  ==================  =======  ======================================
address  name                default  meaning
=======  ==================  =======  ======================================
0x00     ``CTRL``            0x0001   1 bit; cancel enable (1: out = e, 0: out = rx)
0x01     ``R_NOISE``         256      measurement noise power of I and Q together, LSB 2^-20
0x02     ``R_MIN``           16       floor of S, LSB 2^-20; 0 acts as 1
0x03     ``REF_THRESH``      16       ``a`` below this leaves the state unobserved
0x04     ``Q_LEVEL``         4        base process noise of the level, LSB 2^-18
0x05     ``Q_DRIFT_SHIFT``   4        4 bits; q22 = q11 >> this
0x06     ``NIS_TARGET``      256      NIS target, 2^-8 (1.0)
0x07     ``NIS_SHIFT``       6        4 bits; step of the scale update
0x08     ``PINN_SHIFT``      4        4 bits; smoothing of the innovation power
0x09     ``P_CAP``           32767    15 bits; cap of p11 and p22
0x20     ``STATUS``                   bit 0 core in reset, bit 1 initializing (also
                                      set while the core is in reset), bit 2
                                      transfer pending (dirty or request). Read
                                      live, not from the snapshot (bits 0 and 1
                                      through their own synchronizers).
0x21     ``CLOSE_DROPS``              bins dropped for spacing, saturating
0x22     ``INIT_DROPS``               bins dropped during initialization, saturating
0x23     ``MISSING_STARTS``           saturating
0x24     ``EARLY_STARTS``             saturating
0x25     ``SYMBOLS``                  symbol closes, modulo 2^16
=======  ==================  =======  ======================================

Top node (hop count 0):

================  ==============  ==================================
address           name            meaning
================  ==============  ==================================
0x00              ``STATUS``      bit 0 core in reset, read live through its
                                  own synchronizer
0x10 + 4c         ``ERL``         channel c, signed
0x11 + 4c         ``CANCEL``      channel c, signed
0x12 + 4c         ``DRIFT``       channel c
0x13 + 4c         ``STAT_SYMS``   channel c
================  ==============  ==================================

Test
----

Every flip-flop is a scan flip-flop. ``scan_en`` selects shift; ``test_mode``
and ``scan_en`` both open every clock gate. Chains never mix domains. A
partition has four ``core_clk`` chains and one ``ring_clk`` chain on
``scan_in[4:0]`` and ``scan_out[4:0]`` (chain 4 is the ring chain). The top's
``scan_in[32:0]`` and ``scan_out[32:0]`` carry chains 5c to 5c+4 of channel c,
then two top ``core_clk`` chains (30, 31) and one top ``ring_clk`` chain (32).
Shift runs at 100 MHz on both clocks.

RTL freeze
----------

The RTL is frozen at the state of the partition's place-7 run (commit
6265c89). The last changes came from placed timing: the state word holds the
predicted coefficient, the sequencer ends a group run by an index range, and
the scale read takes a one-hot group select. The clock tree and routing of
the same netlist (run r2) left setup 22 ps short in single multiplier stages
and hold 5 ps short at one SRAM write pin, which are matters for the back
end, so no further RTL change was called for. From now on an RTL change needs a reason from a report, a review or a
failing test, and the run record that gives it.

One change followed, on a report. Sign-off's rtl check on r2 and on its ECO
found 146 registers whose next state differed from the RTL, because synthesis
had dropped unreset register bits that the RTL holds constant after one clock
(low and top bits of the carry-save products, the seed's top bit, the low
bits of the NIS product, the stored ring settings above their real widths)
and had turned the sequencer's group bounds into a table read by registers of
its own. The products now wire the bits that no input can change, those
registers hold only their live bits, the group number is carried in the 5
bits that 16 groups need (the record keeps its 6-bit field), and a bin leaves
its run by the one-hot group select. On a synthesis trial of the changed RTL (run rtl-1)
the check proved 7,432 of 7,432 registers and 96 of 96 outputs equal, and the
bench, coverage and mutants passed. The synthesized cells and SRAMs take
20,658 um\ :sup:`2`, so the outlines below stand.

A second change followed a failing bench run. The ring-side status copy is
now cleared by the ring reset and held at zero while the synchronized core
reset is high (Status crossing). In run p8 the changed RTL synthesized to
75,030 partition cells and 8 SRAMs, 20,659 um\ :sup:`2` with the SRAMs at a starting
utilization of 53.2%, so the outlines stand.

The outlines are fixed with the freeze. The partition's synthesized cells and
SRAMs take 20,698 um\ :sup:`2`, which at the starting utilization of 53% and
the SRAM row's width of 199.800 um gives a core height of 194.400 um (720
rows), so the partition is 201.960 x 196.560 um and the die 679.914 x
423.360 um (1.61 : 1). The derivations are in Partition outline and Outline
below. The floorplan scripts now take these sizes as settings, and the
floorplan stage reports the starting utilization that the netlist gives in
them.

.. include:: floorplan.rst

.. include:: floorplan_top.rst

.. include:: constraints.rst
