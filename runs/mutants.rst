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
