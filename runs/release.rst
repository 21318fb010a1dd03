Release run
===========

The release run rebuilds both levels from committed files: a clean checkout
with an empty build folder, then ``make signoff`` and ``make handoff``. Its
build folder is ``/var/cache/echo_release`` (the checkout's ``build`` link),
emptied before its first stage. Every OpenROAD stage runs with
``THREADS=8``, the thread count of every routed result in ``runs/``.

The first four attempts below ran in a build folder that was lost, together
with the closure run's folder, when the machine was replaced on 2026-12-27.
The fifth attempt started again from an empty folder.

How the run went
----------------

A stage is made again only when the content of one of its inputs changes
(Building in the README), so a run that stops continues from the stamps of
the stages that it finished. The run was started four times in the first
folder and once in the second:

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - start (UTC)
     - commit
     - target
     - result
   * - 2026-12-26 18:30
     - 8f9c17b
     - ``make final-channel``
     - the partition's synthesis, floorplan, grid, placement and tree
       (stamps kept); its routing stage waited at the memory gate three
       times and was then stopped at 20:01 to free memory for another
       routing run
   * - 2026-12-26 20:11
     - 8f9c17b
     - ``make final-channel``
     - the partition's routing stage again; ended at 21:00 by the kernel for
       want of memory, beside another routing run and a sign-off
   * - 2026-12-26 23:14
     - b11ab81
     - ``make signoff``
     - the four-state reset check; the partition's routing stage had run a
       few minutes when the working session, and the run with it, ended
   * - 2026-12-26 23:50
     - e686c31
     - ``make signoff``
     - alone on the machine: the partition's routing, final database, ECO and
       views, **SIGNOFF PASS echo_channel**, and the top's synthesis to
       tree; its routing stage was running when the machine was replaced,
       and the folder was lost
   * - 2026-12-27 03:12
     - 4cb6d9e
     - ``make signoff``, then ``make handoff``
     - a new, empty folder; state below

No input of a partition stage changed between 8f9c17b and e686c31: the
commits between them add the top's fix stage and change records. The commits
from e686c31 to 4cb6d9e change records and add the stage-time table, and no
stage input.

Same bytes as the closure run
-----------------------------

In the fourth attempt, every database that the release run had made was byte
for byte the one of the closure run (``md5sum``, against the build folder of the closure
run): the partition's ``5_cts.odb``, ``5_route.odb``, ``6_final.odb`` and
``6_eco.odb``, its three Liberty views, and the top's ``5_cts.odb``. The flow
repeats exactly at a fixed thread count.

The fifth attempt can't be compared so: the closure run's folder was lost.

Partition sign-off in the fourth attempt
----------------------------------------

``signoff run`` on the partition in the fourth attempt (``signoff-channel``, 1,219 s)::

    SIGNOFF PASS echo_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=60.261 period_ns=1.111 setup_slack_ns=0.000479 hold_slack_ns=0.012268 ...

These are p7's figures (``channel_eco.rst``).

The fifth attempt on the replacement machine
--------------------------------------------

The build folder was emptied and the run started on a clean checkout of
4cb6d9e, alone on the machine but for one CI dry run at lower priority
(``ci.rst``) during its first hour. Its stages so far, from
``stage_times.log``, against the same stages of the first attempt at 8f9c17b
on the first machine:

.. list-table::
   :header-rows: 1

   * - partition stage
     - 4cb6d9e, this machine (s)
     - 8f9c17b, first machine (s)
     - ratio
   * - synthesis
     - 408
     - 153
     - 2.7
   * - floorplan
     - 26
     - 9
     - 2.9
   * - power grid
     - 122
     - 40
     - 3.1
   * - placement
     - 3,295
     - 1,042
     - 3.2
   * - clock tree
     - 1,895
     - 633
     - 3.0
   * - routing
     - 8,682
     - 3,740 (fourth attempt, e686c31)
     - 2.3
   * - final database
     - 205
     - 112 (fourth attempt)
     - 1.8

The replacement machine takes two to three times as long a stage.
Its clock tree stage gives the same figures, line by line, as the one that
``channel_cts.rst`` records at 9b35b87 on the first machine (slow setup WNS
-74.0 ps before repair, -0.5 ps and TNS -0.7 ps legalized, fast hold WNS
+14.5 ps), so the flow repeats on this machine too. At this speed the stages
of the release run, about eight hours on the first machine (Stage times in
``README.rst``), take about a day, three to four working sessions, and the run
continues across them from its stamps where the build folder is kept.

The routing stage of the fifth attempt left no DRC marker and no antenna
violation, in five optimization passes (23,184 markers after the first, then
4,398, 3,721, 1 and 0), and reports after extraction::

    detailed route, extracted    slow setup WNS    -24.6 TNS     -816.9   hold WNS     28.7 TNS       0.0 ps
    detailed route, extracted    fast setup WNS    242.4 TNS        0.0   hold WNS      7.9 TNS       0.0 ps

The ECO stage is there for such misses (``channel_eco.rst``); it had not run in this attempt at this record.

State
-----

The fifth attempt was not finished. Its partition had reached the ECO stage
when its build folder was lost with the machine. Since then the status
crossing's ring copy has been given a reset (``status_reset.rst``), so a
release must be made from the layout of the current RTL, and neither
attempt's databases would serve any more.
