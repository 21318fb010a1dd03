CI
==

``.ci/run`` installs the Python packages that the project imports and runs
``make ci THREADS=4``. Before commit f59e661 the target ran its steps one
after the other. They share nothing but the platform and the two netlists that
the Vt checks read, so ``make ci`` now makes the platform and then runs six
steps side by side with ``make -k -j 6``:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - step
     - what it runs
     - cores
   * - ``ci-channel``
     - the partition's flow through placement, its early sign-off run and the
       floorplan and scan check
     - ``THREADS`` (4), mostly one
   * - ``ci-tracker``
     - the top's synthesis and its early sign-off run
     - 1, then ``THREADS``
   * - ``ci-function-tracker``
     - the top's lock, design, bench, coverage and mutant checks
     - ``CI_TRACKER_JOBS`` (4)
   * - ``ci-function-channel``
     - the same checks of the partition
     - ``CI_CHANNEL_JOBS`` (2)
   * - ``ci-checks``
     - the model tests (pytest), the four-state reset check and the proofs,
       one after the other
     - 1
   * - ``ci-vt``
     - the SLVT and RVT checks, after both netlists
     - 1

Every check that ran before still runs with the same command, apart from the
sign-off runs' job counts, and the proofs (``make formal``) were added. A failing step stops only the steps that need its result, and
``make`` still exits with an error. With ``PYTHON=false`` the three parts of
``ci-checks`` failed and ``make -k -j 6 ci-checks`` exited with 2.

Step times
----------

Each step was timed on its own at f59e661 or the commits after it, on
this machine while other place-and-route jobs ran beside it (load 8 to 13),
so the figures are upper bounds for an idle machine.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
   * - ``ci-channel``
     - ``make ci-channel`` (empty build folder)
     - 28 min 1 s: synthesis 190 s, floorplan 12 s, power grid 56 s,
       placement 1,344 s, early run and check 79 s
   * - ``ci-tracker``
     - ``make ci-tracker``
     - 52 s (synthesis 27 s)
   * - ``ci-function-tracker``
     - ``signoff run signoff/echo_tracker.toml --only lock,design,bench,coverage,mutants -j 4``
     - 11 min 31 s (mutants 691 s)
   * - ``ci-function-channel``
     - the same for ``signoff/echo_channel.toml`` at 2 jobs, as in CI (4 jobs)
     - 4 min 13 s (2 min 33 s)
   * - ``ci-checks``
     - ``make -k -j 6 ci-checks`` at 3b39f02
     - 6 min 6 s: 41 tests in 26 s, the four-state check, the proofs

The partition's placement sets the floor. The whole step used 35 min of
processor time in 28 min, so more threads would gain little, and the fixed
thread count is what keeps the flow repeatable. Side by side, a landing should
therefore take about as long as ``ci-channel``, near 28 minutes on this loaded
machine, where the same steps one after the other add up to 51 minutes.

A full run of ``bash .ci/run`` on a fresh clone of a522aca, with an empty
``HOME`` and an empty build folder, passed in 1,550 s (25 min 50 s). Another
routing job at lower priority and a four-thread timing session shared the
machine for most of it. The partition's placement took 1,226 s of that, so
the aim of 20 minutes is not met, and the floor is that placement.

On the machine that replaced it on 2026-12-27, a full run of ``.ci/run`` on a
fresh clone of 4cb6d9e, with an empty ``HOME`` and an empty build folder,
passed in 4,344 s (72 min 24 s), at lower priority beside the release run's
partition stages (``release.rst``). Each of its steps took two to three
times as long as on the first machine: the partition's synthesis 433 s, grid
118 s and placement 3,514 s, the top's synthesis 78 s, and the top's mutant
check 1,062 s. The release run's own stages on this machine took three times
as long as on the first (``release.rst``), so the difference is the
machine's, and the floor is still the partition's placement.
