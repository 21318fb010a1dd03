Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Rows DR-1 to DR-9 come from that review,
rows DR-10 to DR-15 from a second reading of the plan, rows DR-16 and DR-17
from hazards that the specification itself raised, DR-18 from a placed
run that changed the state word, and DR-19 from the mutant runs. Each row gives the failing
case, the fix now in the specification and the test or run that covers it.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Bins n to n+3 of one group at full rate read the group register at c1
       and wrote it 11 cycles later, so each overwrote the increment of the
       one before. Two of three innovations were lost and bin n+4 never saw n.
     - high
     - The scale is updated by a read-modify-write of its current value in
       c15, with an increment from the bin's own NIS and the configuration.
       The read in c1 serves the prediction only. Visibility rule: D >= 15.
     - Bench ``noise_loop`` (4 and 8 bins of one group at 4-cycle spacing, bin
       for bin). Model test of the visibility rule.
   * - DR-2
     - About 1,000 ps of logic per stage and a whole Newton step in one cycle
       do not fit once a scan flop, OCV and gated-clock skew are counted.
     - high
     - 830 ps per stage, two stages for every multiply, reciprocal over c7 to
       c12, NIS in c13 and c14, loop closed at c15, write-back at c18.
     - Placed timing at SS per unit, in the placement run record: every unit
       meets in run place-7, the reciprocal by 23.9 ps.
   * - DR-3
     - ``(index * 32) >> 11`` leaves groups 30 and 31 empty (40 groups: 38
       and 39).
     - medium
     - ``group = (index * NOISE_GROUPS) / 1920``, formed as
       ``(index * NOISE_GROUPS * 139811) >> 28``, exact for index 0 to 1919 and
       16 to 40 groups. Indices 1920 to 2047 update no group.
     - Model test over every index and every group count. Bench compares the
       RTL's groups through the noise loop and the group records.
   * - DR-4
     - Received over residual power gives cancellation, not echo-return loss.
       A reference of 1.0, an echo path of -20 dB and an upstream signal of
       0.001 read 9.6 dB where the ERL is 20 dB.
     - medium
     - The group record carries reference and predicted echo power too. The
       top computes ERL, cancellation and drift power per channel and symbol.
     - Bench ``stats``: ERL and CANCEL read over the ring against the model.
   * - DR-5
     - After 52 symbols of zero reference the covariance fields saturate
       independently, P becomes indefinite, S can go negative and NIS
       saturates the group.
     - high
     - The covariance bound after every prediction and update, S floored at
       ``R_MIN``, and low-reference bins leave their group untouched.
     - Bench ``zero_ref`` against the model. The model asserts P positive
       semidefinite and S at or above the floor after every bin.
   * - DR-6
     - A ring write during a core reset was dropped. A ring reset during a
       transfer could hand the core a mix of old and default bits or a
       spurious request.
     - medium
     - Dirty flag in the ring domain, frozen copy, the core's configuration
       want during initialization, and the core ignoring the request line
       until it has seen the end of a ring reset.
     - Bench ``resets`` and ``config``.
   * - DR-7
     - Without a symbol start the pending configuration never applied, the
       sums overflowed, and the last run was never reported when the FFT
       stopped.
     - medium
     - A non-increasing index also closes a symbol. Missing and early starts
       are counted. The last run's record leaves right after index 1919.
     - Bench ``symbols``.
   * - DR-8
     - With every SRAM at 3.5 mW the top's drop near the SRAM row is about
       3.4% with point sources, against a top share of 1.5%.
     - high
     - The drop is split 0.5% partition and 2.0% top. Bumps on a 50 um pitch
       per rail, 16 um pads over the M9 straps, and the sources are the strap
       points under each pad (integration notes).
     - ``signoff ir`` at both levels, not run yet.
   * - DR-9
     - Ring pins near the north end of the partition's east edge are blocked
       by the keep-out on ``u_channel4``.
     - high
     - Ring pins in the logic band, at least 45 um from the partition's
       north end.
     - Floorplan check script (pin reachability) and the top's global-route
       check, both passing on run top-place-7 (99 ring nets routed, none in the
       keep-out).
   * - DR-10
     - With a zero reference and a drift of 1 LSB, each symbol wrote back
       ``h + d``, so after 32,767 symbols h saturated. When the reference came
       back the full correction went into d as well, and the filter trusted a
       wrong drift.
     - high
     - A low-reference bin writes back h, d, p12, p22 and pinn unchanged and
       only grows p11 towards its cap.
     - Model test of a return after more than 32,767 idle symbols. Bench
       ``zero_ref``.
   * - DR-11
     - A write that landed while an older transfer's acknowledge was crossing
       set a pending flag that was already set, and the acknowledge then
       cleared it, so the core kept the older value.
     - medium
     - The frozen copy is taken when a transfer starts and a later write sets
       dirty again, which the acknowledge does not clear.
     - Bench ``config`` (write B in the acknowledge window of write A).
   * - DR-12
     - Flooring p11 and p22 at zero did not keep P positive semidefinite when
       a rounded gain exceeded one: p11 = p22 = 0 with p12 = -8.
     - high
     - ``|p12|`` is limited to ``min(p11, p22)`` after every prediction and
       every update, which implies ``p12^2 <= p11 p22``.
     - Model assertions on every bin of every case. Bench ``zero_ref``.
   * - DR-13
     - An index repeated while its state word was in flight had no defined
       outcome.
     - medium
     - A bin sees the write-back of a bin that entered 18 or more cycles
       earlier. Otherwise both read the older word and the later write wins.
       At 17 cycles the read goes first and the write waits one cycle.
     - Bench ``noise_loop`` (one index at spacings of 4, 16, 17 and 18).
   * - DR-14
     - Indices 1920 to 2047 had no defined process noise, and a 5-bit group
       number wrapped to group 0.
     - medium
     - They use the base process noise with a scale of 1.0, selected
       explicitly, and update no group.
     - Bench ``errors`` against the model.
   * - DR-15
     - After a core reset in mid-traffic, bins after the state initialization
       ran on the core's reset defaults while the ring held programmed
       values.
     - medium
     - The core asks for the configuration when initialization starts, loads
       it directly, and ends initialization only once it is loaded (or the
       ring is in reset).
     - Bench ``resets`` (core reset alone after configuration).
   * - DR-16
     - One bin can end two runs, its predecessor's and, at index 1919, its
       own, so two records fall due within one bin interval.
     - low
     - The second record follows the first directly. The next bin can not
       end a run before that, because after index 1919 the open run is empty.
     - Bench ``symbols`` and ``workload`` through the channel statistics.
   * - DR-17
     - A configuration applied at a symbol close would reach the bins still
       in flight halfway through their pipeline.
     - medium
     - The closing bin and later bins use the new configuration, and bins in
       flight finish with the old one.
     - Bench ``config`` (change against a symbol close).
   * - DR-18
     - The planned c2 and c3 held the SRAM's clock-to-output (218 ps, derated
       10%), the 8:1 read mux and ``h' = h + d`` with saturation ahead of the
       multiply. Placed at SS, the stage ending at ``h'`` missed by 70 ps
       (run place-3), and with the add moved into the multiply's first stage
       that stage missed by 98 ps (run place-4).
     - medium
     - The state word keeps ``h' = sat16(h + d)`` for the slot's next bin,
       formed in c17 of the update, where the stage has room. No output
       changes, because a word with ``h`` and ``d`` was always read back as
       ``sat16(h + d)`` and a low-reference bin keeps both fields.
     - The model's cases regenerated under the new word are identical to the
       old ones, file for file; bench at both levels; placed timing (run
       place-5).
   * - DR-19
     - The smoothed innovation power ``pinn`` is computed in c9 and c10 and
       written back into the state word, but no port, ring register or group
       record reads it. A fault in it (``pinn[28]`` stuck at 0, say) passes
       every bench, and its mutants survive.
     - low
     - None while the RTL is frozen. A reader, such as a ``pinn`` sum in the
       group record, needs an RTL change and stays an open weakness.
     - ``runs/mutants.rst`` (not caught).
