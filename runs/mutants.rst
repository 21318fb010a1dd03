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
