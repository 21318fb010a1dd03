Mutants
=======

``signoff run --only mutants`` at both levels. The top's run draws its mutants
over the whole RTL, the partition's over the partition's RTL, and both run the
top-level bench (the partition where it stands, as ``u_channel0``).

First run (commit f3297e9)
--------------------------

::

    echo_tracker  all      90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
    echo_tracker  control  70 % (at least 70), 14 of 20 caught
    echo_channel  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    echo_channel  control  95 % (at least 70), 19 of 20 caught

The top's control figure sat exactly on its bar. The survivors were read one by
one and the bench got better tests for those that change something at the
ports or the ring registers:

* a dead clock gate on ``P_CAP`` of one channel: the width test had written
  0xFFFF, which reads back as the default, so every configuration register of
  every channel is now written with its own non-default value and read back;
* the ``R_MIN`` floor constant: two channels of ``zero_ref`` now run with
  ``R_NOISE`` and ``R_MIN`` at 0, so S sits on the floor of 1024;
* a level bit of ``DRIFT``: no read had it set, now one does;
* a Booth row bit of the receive-power square: a three-bin symbol with receive
  values chosen so that the statistics sum is 1.

After these (commit of the bench cases)::

    echo_tracker  all      29 of 30 caught
    echo_tracker  control  15 of 20 caught
    echo_channel  all      28 of 30 caught
    echo_channel  control  19 of 20 caught

Still surviving
---------------

* ``run_bins``, ``ends_run`` and ``run_group`` (group-run bookkeeping). They
  change only the bins and group fields of a record, or split a run into one
  record per bin. The top adds only the sums, so they are visible only on the
  partition's ``stat_*`` port, which the top-level bench can not watch. A
  partition bench of its own would catch them. Not done.
* ``ring_held`` stuck at 0 on one channel. The ring's request is reset one
  ring edge after the synchronized reset, and ``ring_held`` follows the
  request into the core domain, so no take that it blocks seems to exist with
  these synchronizers. Believed equivalent, not proved.
* ``record_valid`` reset in the statistics unit. A stray valid in the first
  reset cycle is overwritten by the first record. Believed equivalent.
* ``EARLY_STARTS`` saturation. Needs 65,535 early starts, far beyond a short
  run.
* The ``p11'`` side of the ``p12`` bound. p12 starts at 0 and only moves toward
  0, so p11' >= p22' always and that side is never taken.
* A configuration load during initialization setting the pending flag again.
  It copies the same configuration into the next bank. Believed equivalent.
* One bit of ``REF_THRESH`` in configuration bank 1. A case meant to put a
  threshold into force from bank 1 did not catch it, and the reason was not
  found. This is an open weakness of the bench.

Survivors at commit a1c7cb3
---------------------------

The mutant runs on commit a1c7cb3 left nine survivors, four at the partition
(``u_channel0``) and five at the top. Two new sections of existing runs catch
three of them. The other six change nothing that the ports or the ring
registers show, or need far more bins than a bench run can take.

Note that a partition-level mutant sits in ``u_channel0`` alone, so only
channel 0 of the bench can catch it.

Caught
~~~~~~

Each case below was first checked with the mutant written by hand into a copy
of the RTL, placed in the one instance that sign-off named. The run named for
it failed with the new cases and passed with the cases of a1c7cb3.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - mutant
     - run, section
     - first failing check
   * - ``g_config_bank[1].stored[78]`` stuck at 1 (``R_MIN`` bit 3 of bank 1),
       ``u_channel0``
     - ``limits``, channel 0 second phase
     - channel 0, index 270: out (-3439, -457), expected (-3441, -457)
   * - ``config_load & ~initializing`` stuck at 1 in the pending flag,
       ``u_channel0``
     - ``resets_core``, last section
     - channel 0, index 0 at the first close: out (1547, -230), expected (476, -90)
   * - ``ring_held`` stuck at 0, ``u_channel4``
     - ``resets_core``, last section
     - channel 4: every bin after the core reset never left

The ``limits`` run now gives channel 0 a second phase of 12 symbols after a
configuration written once the core is running, so that it comes into force at
the first close and from bank 1. ``R_MIN`` is 0xFFF0 and ``R_NOISE`` is 0, so
S sits on its floor for most bins, and the floor of 65528 that a set bit 3
gives moves the reciprocal by 4 to 8 LSBs. The same configuration holds
``P_CAP`` and ``Q_LEVEL`` at 12000, as channels 2 to 5 do in the first phase.

The last section of ``resets_core`` holds the ring reset over a whole core
reset and state initialization, with channel 0 in bypass in the core's last
copy. As the specification's section on a core reset alone requires,
initialization then ends on the banks alone, and the reset defaults are in
force. The bins that follow run four symbols with closes by missing starts
before the ring reset ends. With ``ring_held`` stuck at 0, initialization
waits for a copy that the ring can not send, so every bin is dropped. With the
pending flag stuck at 1, the first close switches to a bank loaded from the
stale bypass copy, and channel 0 sends its receive values.

Not caught
~~~~~~~~~~

* ``p11p_c4[9]`` inverted on the p11' input of the ``p12`` bound mux
  (``u_channel0``). That input is selected only when p11' < p22'. In a bin
  that is not low, p11' - p22' is p11 + 2 p12 + q11 - q22 before both are
  clamped to the same cap, and p11, p12 and q11 - q22 are never negative, so
  p11' < p22' never holds. A low bin writes back ``p12`` as read and uses no
  p12'. Equivalent at the ports. A first attempt had the mutant also on the
  comparison, which the capped phase of ``limits`` catches, but the sign-off
  mutant sits on the selected value alone and still survives.
* ``u_update.pinn[28]`` stuck at 0 (bit 12 of the smoothed innovation power
  in c6). The smoothed innovation power is only written back into the state
  word and read again for its own next value. No output, statistic or register
  reads it, so the mutant is equivalent at the ports. The proof does not
  decide it, since the loop runs through the state bank.
* ``run_bins[5]`` inverted in ``run_bins + 1`` (``u_channel3``). The count
  goes only into the bins field of a group record, which the statistics unit
  does not keep. It is visible on the partition's ``stat_*`` port, which the
  top-level bench can not watch.
* ``accept && restart`` stuck at 0 as the condition of ``run_group`` in the
  sequencer (``u_channel2``). The frozen run group only moves the points where
  runs end, so a symbol's bins are split into other records. The close flag
  still comes with the closing bin or index 1919, and the top adds every
  record's sums, so the channel's figures are the same. This too shows only on
  the ``stat_*`` port.
* ``u_core_reset_sync.q`` stuck at 1 in the reset of ``record_valid``
  (``g_channel[2]``). A last beat still in the record stage when the reset
  acts gives one stray ``record_valid`` in the second reset cycle. It writes
  the running sums, but ``fresh`` is held at 1 and ``level_due`` at 0 by the
  reset, so the first record after the reset overwrites the sums and no figure
  is formed from them. Equivalent at the ports.
* ``early_starts != 16'hffff`` stuck at 1 (saturation of ``EARLY_STARTS``).
  The counter wraps only at the 65,536th early start. Each needs an accepted
  bin with ``sym_start``, at least 4 cycles apart, so one channel needs at
  least 262,148 cycles and 65,537 bins. That is more than eight times the
  ``workload`` run, and more bins than the bench's stimulus memory holds for
  all six channels together. Not tested.

Results
~~~~~~~

With the new cases, the bench at both levels passes all ten runs, which take
9.6 s of simulation together (bench logs of run ``h5-top``). Coverage passes
at both levels.

::

    echo_channel  all      93.3 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    echo_channel  control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
    echo_tracker  all      96.7 % (at least 85), 29 of 30 caught (4 others proved equivalent, 1 set aside)
    echo_tracker  control  85 % (at least 70), 17 of 20 caught (1 set aside)

These are runs ``h5-mut-ch`` and ``h5-mut-top``. At a1c7cb3 the same draw
left 27 of 30 and 19 of 20 at the partition, and 29 of 30 and 16 of 20 at the
top. The survivors now are those listed under Not caught, with the
``EARLY_STARTS`` mutant in ``u_channel5``.

Partition bench, saturation runs and proofs
-------------------------------------------

The sign-off runs of ``make signoff`` at ed5ec69 left three survivors at the
top (``run_bins[5]`` in ``u_channel3``, the ``record_valid`` reset in
``g_channel[2]``, the ``EARLY_STARTS`` limit in ``u_channel5``) and one at
the partition (the ``p11'`` side of the ``p12`` bound). With the survivors of
the earlier runs above, each now has a test that fails with it, a proof that
it changes no output, or stands below as open.

Tests were first tried with the mutant written by hand into a copy of the RTL,
in the instance that sign-off named or, for a partition mutant, in
``u_channel0``. Each line quoted below is the run's first error with the
mutant in place. Without a mutant every run passes.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - survivor
     - answer
     - with the mutant in place
   * - ``run_bins[5]`` inverted in ``run_bins + 1``
     - partition bench, which compares every record on ``stat_*`` with the
       model, all 160 bits
     - ``records``: record 0: close 0 zero 0 group 0 bins 152 ..., expected
       ... bins 120
   * - ``accept && restart`` stuck at 0 as the condition of ``run_group``
     - partition bench
     - ``records``: record 1 started in cycle 1192, -586 cycles after the bin
       that ended its run
   * - ``ends_run`` without its group test, or without its close
     - partition bench
     - ``records``: record 0, due after cycle 1178, never came; record 36
       (close 1, group 2, bins 10) never came
   * - ``REF_THRESH`` bit of configuration bank 1
     - ``zero_ref`` fixed (below)
     - every one of the 96 stuck bits of banks 0 to 2 fails ``zero_ref``, in
       ``u_channel0`` and in ``u_channel3``
   * - ``early_starts != 16'hffff`` stuck at 1
     - runs ``early_starts`` at both levels, 65,539 bins with a symbol start
     - partition: ring frame 08 24 00 02, expected 08 24 ffff; top: sign-off
       mutant 100 caught by ``echo_tracker_tb.test=early_starts``
   * - ``ring_held`` stuck at 0
     - test: the last section of ``resets_core``
     - channel 2: bin at index 0 due in cycle 40308 never left (also in
       ``u_channel0`` and ``u_channel4``)
   * - ``config_load & ~initializing`` stuck at 1 in the pending flag
     - test: ``resets_core``, now with every channel in bypass before the held
       ring reset
     - channel 4: index 0 out (199, 732), expected (-804, -1189); it had
       passed in ``u_channel4`` when only channel 0 was in bypass
   * - ``record_valid`` reset lost in the statistics unit
     - proof, ``make formal``
     - equivalent for core resets of 2 cycles or more; a 1-cycle reset gives
       the mutant a symbol count of 1 where the design has 0
   * - ``run_bins[5]`` at the top
     - proof, ``make formal``
     - the top's statistics unit keeps only bits 139:0 of a record, so the
       bin count never reaches a figure
   * - ``p11'`` side of the ``p12`` bound
     - proof, ``make formal``, with a second proof of the range of the stored
       words that the first rests on
     - with a free state word the mutant shows at ``p12p_c5``, and the written
       word leaves the range
   * - ``~initializing`` stuck at 1 in the pending flag
     - not equivalent; test ``tests/test_copy_race.py`` (below)
     - ERROR: the symbol closed in the copy's arrival cycle is bypassed
   * - ``pinn``
     - none possible, see below
     -

The partition bench (``tb/echo_channel_tb.sv``) drives one ``echo_channel``
at its own pins and is an extra bench of ``signoff/echo_channel.toml``, so the
partition's coverage and mutant checks run it beside the top-level bench. It
reads its own cases, ``tests/cases/channel_*``, which ``model/gen_cases.py``
writes with a record file beside the usual three. Its ``records`` run has a
whole symbol, runs of 1 to 120 bins, closes inside a run by a falling index
and by an early start, indices above 1919 inside a run, a bin at 1919 that
ends two runs, dropped bins and low or bypassed bins, 181 records in all.
With the bin count of one record raised by one in a copy of its record file,
the run fails at that record (record 20: ... bins 8, expected ... bins 9).

The threshold case did not catch its bit because it held one value. Channel 0
of ``zero_ref`` put 400 into bank 1 and nothing else there, so a bit that
sticks at the value it already has in 400 changes nothing. The hand mutants
showed it: bits 0 to 3, 5, 6 and 9 to 15 stuck at 0, and bit 4 stuck at 1,
passed all ten runs. ``zero_ref`` now ends with three thresholds on every
channel, 0x2AAA, 0x5555 and 0x8190, each put in force three times so that it
passes through all three banks. Bins sit at a = T - 1 and a = T, where any bit
that moves the threshold moves one of them across it, and the same indices
come back in the next symbol to show their updated state. The high bit is
set only in 0x8190, above every reachable a, so that dropping it makes bins
observed again.

``EARLY_STARTS`` needs 65,536 early starts to wrap, 262,000 cycles at full
rate. Both levels now have a run of 65,539 bins, each with a symbol start at
an index above 1919, read before and after the limit. At the top it is an
extra bench of ``signoff/echo_tracker.toml``, the top bench with
``+test=early_starts``, so the ten runs of the bench stay as they were. All six
channels take the same bins, which the case files hold once. The top run takes
8.2 s of simulation, the partition's 1.2 s.

The proofs are in ``tests/formal``, run by ``make formal`` in CI (5 min 55 s).
Each compares the RTL with a copy that holds the mutant, written by
``tests/formal/mutants.py``, by k-induction from a start of zeros. The
partition's statistics unit takes free inputs, except that bins are at least 4
cycles apart, and a core reset lasts 2 cycles or more (the specification asks
for 16). Each file also has tasks that must fail, and do: the
``record_valid`` proof with 1-cycle resets, the ``run_bins`` proof with a
mutant of the reference power sum in its place, and the ``p12`` bound proof
with a free state word.

The ``p12`` bound proof assumes that every word read from the bank has p11,
p12 and p22 in 0 to 32767. ``covariance.sby`` proves that the prediction, the
reciprocal and the update write every word back in that range when they read
it so (210 s), with bins passing the stages in order as in the pipeline. The
initial word is in range, and the bank returns only words that were
initialized or written, so the assumption holds for every word. The chain
runs through the products of the gains and the covariance update: p12' is
never negative, so k2, a k2 and every product that the update subtracts are
not either, and S is at least 1024, so a k2 never overflows its shift. With a
free state word the written word leaves the range at step 35. The model also
checks the range, and p12 >= 0, on every written word of every case (629,073
bins).

The load during initialization that also sets the pending flag was read as
equivalent, since the first close then copies the same configuration into the
next bank. A proof attempt (k-induction on the sequencer and pipeline beside the
mutated copy) found the case where it is not. Until the first symbol close
after initialization the copy keeps its extra pending flag, and if a new copy
reaches the core in the very cycle of that close, the copy puts it in force
from the closing bin on, while the design waits for the next close as the
interface document asks of a copy that arrives after the closing bin. The
sign-off benches can not place a copy's arrival on an exact core cycle without
looking inside the partition, and the model treats that cycle as a race.
``tests/test_copy_race.py`` does look inside: it watches the core's take of the
copy, puts the closing bin in c0 in that cycle, and checks that the symbol
keeps the old setting and the next one takes the copy. It passes on the RTL
and fails with the mutant (written by ``tests/formal/mutants.py`` and given in
``RACE_SEQUENCER``). The sign-off mutant check does not run it, so this mutant
would still survive there if it were drawn.

Not caught, and why
~~~~~~~~~~~~~~~~~~~

*The smoothed innovation power.* ``pinn`` is computed in c9 and c10 and
written back into the state word, and the next bin of the subcarrier reads it
only to form its own next value. No port, ring register or group record reads
it, and ``PINN_SHIFT`` changes nothing else. So every mutant of ``pinn``, its
update or ``PINN_SHIFT``'s use changes no output and can never be caught, and
the sign-off check's proof does not settle them either, because the loop runs
through the state bank. This is a weakness of the design's observability, not
of the bench: the RTL keeps a figure that nothing reads. With the RTL frozen it
stays. A reader, such as a ``pinn`` sum in the group record, would be an RTL
change.


Results
~~~~~~~

Each level's function check as CI runs it, ``signoff run signoff/LEVEL.toml
--only lock,design,bench,coverage,mutants -j 4``, on commit f59e661 (runs
``final2-ch`` and ``final2-top``). Lock, design, bench and coverage pass at
both levels, coverage at 100% of lines and branches. Before is ``make signoff``
at ed5ec69, the same draw.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (ed5ec69)
     - after (f59e661)
     - survivors after
   * - ``echo_channel``, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 9, the ``p11'`` side of the ``p12`` bound (proved)
   * - ``echo_channel``, control
     - 20 of 20
     - 20 of 20
     -
   * - ``echo_tracker``, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 5, ``run_bins`` in ``u_channel3`` (proved)
   * - ``echo_tracker``, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
     - 98, the ``record_valid`` reset (proved)

Sign-off's gate-level check, ``signoff run ... --only gatesim -j 4``, also
passes at both levels with the changed cases (runs ``gs-ch`` and ``gs-top``,
20 of 20 runs each), on the synthesized and final netlists of the last
partition and top ECO databases. It runs the main bench only, not the extra
ones.

The top's mutant 100, the ``EARLY_STARTS`` limit in ``u_channel5``, is now
caught by ``echo_tracker_tb.test=early_starts``. The sign-off figures do not
move for the three proved survivors, since the check's own proof does not
settle them and it does not read ours. The partition's draw holds no
record-field mutant, so the partition bench does not move its figure, and the
hand mutants above show what it catches.

The partition's mutants took 136 s and the top's 691 s at 4 jobs (11 min 31 s
for the top's whole check). The top
bench's ten runs took 7.5 s of simulation in the partition's check and 12.2 s
in the top's, on a machine shared with other jobs, against 7.1 s at ed5ec69.
``early_starts`` adds 8.2 s at the top, and the partition bench's ``records``
and ``early_starts`` take 0.1 s and 1.2 s.
``make formal`` takes 5 min 55 s and ``tests/test_copy_race.py`` 25 s, on one
core.
