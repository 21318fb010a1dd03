Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, ideal clocks, from
the run's own report. Hold is at the fast corner. Overflow is the global
placer's final density overflow for the partition, and the global route's
overflow where a row says so. Routed rows give extracted slack. Area is the placed
standard-cell and macro area, with its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - synth-1
     - c559263
     - echo_channel
     - synthesis
     - -391
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,539 (53.4%)
   * - place-1
     - c559263
     - echo_channel
     - detailed placement
     - -490.8
     - -1,145
     - not run
     - 0.10
     - not routed
     - 22,748 (59%)
   * - synth-2
     - e378a49
     - echo_channel
     - synthesis
     - -300
     - -106
     - n/a
     - n/a
     - n/a
     - not placed
   * - place-2
     - f3297e9
     - echo_channel
     - detailed placement
     - -239.2
     - -465
     - not run
     - not kept
     - not routed
     - 20,727 (54%)
   * - place-3
     - see record
     - echo_channel
     - detailed placement
     - -70.1
     - -0.95
     - not run
     - not kept
     - not routed
     - 21,640 (56%)
   * - place-4
     - not committed
     - echo_channel
     - detailed placement
     - -90.9
     - -8.84
     - not run
     - 0.10
     - not routed
     - 21,771 (56.1%)
   * - place-5
     - 7096248
     - echo_channel
     - detailed placement
     - -116.0
     - -0.23
     - not run
     - 0.10
     - not routed
     - 21,615 (55.6%)
   * - place-6
     - 0e3fd8c
     - echo_channel
     - detailed placement
     - -32.7
     - -0.17
     - not run
     - 0.10
     - not routed
     - 21,586 (55.6%)
   * - place-7
     - 6265c89
     - echo_channel
     - detailed placement
     - +1.5
     - 0
     - not run
     - 0.10
     - not routed
     - 21,567 (55.5%)
   * - synth-top-1
     - c559263
     - echo_tracker
     - synthesis
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,239 cells
   * - top-place-2
     - not committed
     - echo_tracker
     - detailed placement
     - -254.6
     - -2.01
     - not run
     - not run
     - not routed
     - about 242,700 (84.7%)
   * - top-place-3
     - not committed
     - echo_tracker
     - detailed placement
     - +11.0
     - 0
     - not run
     - 0 (global route)
     - not routed
     - about 242,700 (84.7%)
   * - top-place-4
     - not committed
     - echo_tracker
     - detailed placement
     - +71.4
     - 0
     - not run
     - 0 (global route)
     - not routed
     - 242,704 (84.7%)
   * - top-place-6
     - d5e3581
     - echo_tracker
     - detailed placement
     - +73.6
     - 0
     - not run
     - 0 (global route)
     - not routed
     - 242,759 (84.7%)
   * - top-place-7
     - d5e3581
     - echo_tracker
     - detailed placement
     - +73.6
     - 0
     - not run
     - 0 (global route)
     - not routed
     - 242,759 (84.7%)
   * - cts-1
     - 9b81e48
     - echo_channel
     - clock tree, setup and hold repair
     - -149.9 (sign-off view)
     - -26.9
     - -10.1
     - not routed
     - not routed
     - 22,403 (58%)
   * - route-1
     - a20e364 scripts
     - echo_channel (place-4 netlist)
     - final, GDS
     - -139.4
     - -49.1
     - +6.0
     - 0
     - 0
     - 22,657 (58.5%)
   * - cts-2 (r2)
     - 002759c
     - echo_channel
     - clock tree, setup and hold repair
     - -0.6
     - -0.0007
     - +11.1
     - not routed
     - not routed
     - 22,399 (58%)
   * - route-2 (r2)
     - 002759c
     - echo_channel
     - final, GDS
     - -22.4
     - -0.9
     - -5.1
     - 0
     - 0
     - 22,428 (58%)
   * - top-cts-1
     - not committed before the run
     - echo_tracker
     - clock tree (trunk), global route with repair
     - -467.9 (global route)
     - -10.4
     - +1.8 (global route)
     - 0 (global route)
     - routing not finished
     - not recorded

   * - eco-3
     - 93310ef
     - echo_channel (r2)
     - ECO stage, GDS
     - +1.9 (112 nets unrouted)
     - 0
     - -12.6
     - 0
     - 29,255 (patches missing)
     - 22,393 (57.8%)
   * - eco-4
     - 4e89331 with the ECO changes of 9b35b87
     - echo_channel (r2)
     - ECO first session (swap session not routed)
     - -15.3
     - -0.19
     - -11.2
     - 0
     - 0 (detailed route)
     - not recorded
   * - rtl-1
     - 47f7c81
     - echo_channel
     - synthesis and floorplan of the changed RTL, placement
     - +0.3 (placed)
     - 0
     - not run
     - n/a
     - not routed
     - 20,658 (53%, floorplan)
   * - top-route-3
     - d355ef9
     - echo_tracker (eco-4 views)
     - final, GDS; ECO first session
     - -200.8 (final), -176.6 (ECO)
     - -3.6 (final)
     - -29.3 (final), +8.6 (ECO)
     - 0 (global route)
     - 0
     - not recorded
   * - p5
     - 9b35b87
     - echo_channel (changed RTL)
     - clock tree, setup and hold repair
     - -0.5
     - -0.0007
     - +14.5
     - not routed
     - not routed
     - not recorded
   * - route-3 (p5)
     - ddbfac8
     - echo_channel (changed RTL)
     - final, GDS
     - -28.7
     - -0.73
     - +7.3
     - 0
     - 0
     - not recorded
   * - p5 ECO
     - ddbfac8 (first session), 92ce243 (second, by hand)
     - echo_channel (changed RTL)
     - ECO, GDS, sign-off (SIGNOFF PASS)
     - +0.4
     - 0
     - +3.6
     - 0
     - 0 (sign-off routing and drc)
     - not recorded
   * - p6 (ECO)
     - 0f200f0 (``make signoff`` from a clean checkout)
     - echo_channel (changed RTL)
     - ECO by ``make``, both sessions, GDS, views, sign-off (SIGNOFF PASS)
     - +0.7 (sign-off +0.67)
     - 0
     - +5.0 (sign-off +4.96)
     - 0
     - 0 (sign-off routing and drc)
     - not recorded

   * - top-route-4
     - a4fa5dd
     - echo_tracker (p5 views)
     - final, GDS (no ECO yet)
     - -203.3 (final, at a scan output); -71.3 at the rx5_i inputs (sign-off)
     - -2.6
     - -11.2
     - 0 (global route)
     - 0
     - not recorded
   * - top-eco-1
     - 9c248d1
     - echo_tracker (p5 views)
     - ECO, GDS, sign-off of every check
     - -93.8 (sign-off, scan_in[31]); 40 slew misses up to 2.0 ns
     - -0.10 (flow)
     - +6.4 with 30 ps added at the partition pins (flow)
     - 0 (global route)
     - 0
     - not recorded
   * - top-eco-2
     - 252134f
     - echo_tracker (p5 views)
     - ECO, GDS, sign-off of every check
     - -24.4 (sign-off, output scan_out[22]); register paths met
     - -0.03 (flow)
     - +6.8 with 30 ps added at the partition pins (flow); met in sign-off
     - 0 (global route)
     - 0
     - not recorded
   * - top-route-5
     - 0f200f0 (``make signoff``; top scripts of a4fa5dd)
     - echo_tracker (p6 views)
     - final, GDS
     - -150.6 (final, at scan_out[23])
     - -1.86
     - -20.0 at SS, -19.5 at FF (final)
     - 0 (global route)
     - 0
     - not recorded
   * - top-eco-3
     - 0f200f0 (``make signoff``)
     - echo_tracker (p6 views)
     - ECO, GDS, sign-off stopped after 23 checks
     - -21.4 (sign-off, scan_in[27]); +11.0 in the flow, which timed no setup uncertainty at the partition pins
     - 0 (flow)
     - +4.3 with 30 ps added at the partition pins (flow)
     - 0 (global route)
     - 0
     - not recorded
   * - top-eco-4
     - 39aae73
     - echo_tracker (p6 views)
     - ECO, GDS, sign-off of every check (SIGNOFF PASS)
     - +8.4 (sign-off, scan_in[25]); +10.8 in the flow
     - 0 (flow)
     - +4.3 with 30 ps added at the partition pins (flow)
     - 0 (global route)
     - 0
     - not recorded
   * - top-eco-5
     - ed5ec69
     - echo_tracker (p6 views)
     - ECO, GDS, sign-off of every check in ``make signoff`` (SIGNOFF PASS)
     - +13.0 (sign-off, core_reset_n to a clock gate); scan inputs +67.4; +13.0 in the flow with 20 ps added at the partition pins
     - 0 (flow)
     - +4.0 at FF (sign-off); +2.7 with 30 ps added at the partition pins (flow)
     - 0 (global route)
     - 0
     - not recorded
   * - p7 (ECO)
     - 9f91016 (stage by ``make eco``); sign-off in ``make signoff`` at 3f06694 and 5014f38
     - echo_channel
     - ECO with estimates for the split clock nets, GDS, views with input limits, sign-off (SIGNOFF PASS)
     - +0.5 (sign-off +0.48)
     - 0
     - +12.3 (sign-off +12.27)
     - 0
     - 0 (sign-off routing and drc)
     - not recorded
   * - top-route-6
     - 3f06694 to 526f31e
     - echo_tracker (p7 views)
     - clock tree; routing stopped three times (GRT-0183, then setup beyond -1 ns), then routed and final database at 526f31e
     - -79.4 (extracted, 526f31e); -99.7 at global route
     - -2.01
     - -29.7 at FF (extracted)
     - 0 (global route)
     - 0
     - not recorded
   * - top-eco-6
     - 8f9c17b
     - echo_tracker (p7 views)
     - ECO stage by ``make``; sign-off's timing check failed (setup -19.8 ps, output setup -37.4 ps, three pins over their transition limit)
     - -32.0 (flow's view, extracted)
     - -0.216
     - +10.4 at FF (flow's view)
     - 0 (global route)
     - 0
     - not recorded
   * - top-fix-1
     - 25cf682
     - echo_tracker (p7 views)
     - fix stage by ``make``: one partition pin buffered, 22 LVT swaps; flat timing failed (ring reset -18.2 ps)
     - met (flow's view)
     - 0
     - +10.1 at FF (flow's view)
     - 0 (global route)
     - 0
     - not recorded
   * - top-fix-2
     - 1507c9f
     - echo_tracker (p7 views)
     - fix stage's swaps again (47 LVT swaps, 2 of them on the reset paths); SIGNOFF PASS echo_tracker (29 checks) in ``make signoff``, every own script passing
     - +6.5 (sign-off)
     - 0
     - +10.1 at FF (sign-off)
     - 0 (global route)
     - 0
     - 4,957.9 (cell area, sign-off)
   * - p8 (first ECO)
     - d42f38f
     - echo_channel
     - synthesis to ECO by ``make signoff`` on the RTL with the status crossing's reset; sign-off failed its clocks check alone (one leaf at 153.8 ps at TT)
     - +0.7 (sign-off +0.73)
     - 0
     - +10.7 (sign-off +10.68)
     - 0
     - 0 (sign-off routing and drc)
     - 11,125 (cell area, sign-off)
   * - p8 (second ECO)
     - 8784b00 with the spread-leaf split of 88716a4 alone
     - echo_channel
     - ECO again; sign-off failed its clocks check on one register (109.2 ps at TT)
     - +0.5 (sign-off +0.52)
     - 0
     - +12.5 (sign-off +12.45)
     - 0
     - 0 (sign-off routing and drc)
     - 11,127 (cell area, sign-off)
   * - p8 (third ECO)
     - 88716a4
     - echo_channel
     - ECO again with both clock splits; views; SIGNOFF PASS echo_channel (28 checks) in ``make signoff`` on e7dc78b and on 60ae785
     - +0.2 (sign-off +0.203)
     - 0
     - +9.7 (sign-off +9.731)
     - 0
     - 0 (sign-off routing and drc)
     - 11,139 (cell area, sign-off)
   * - top-route-7
     - e7dc78b
     - echo_tracker (p8 views)
     - floorplan to routing and final database by ``make signoff`` (``top_route.rst``)
     - -92.6 (extracted); -83.2 at global route
     - -2.72
     - +6.8 at FF (extracted)
     - 0 (global route)
     - 1 (a short on M6)
     - not recorded
   * - top-eco-7
     - e7dc78b
     - echo_tracker (p8 views)
     - ECO stage by ``make signoff`` (7,476 s)
     - +2.5 (flow's view, extracted)
     - 0
     - +8.5 at FF (flow's view)
     - 0 (global route)
     - 0
     - not recorded
   * - top-fix-3
     - e7dc78b
     - echo_tracker (p8 views)
     - fix stage by ``make signoff`` (3 setup swaps, 4 on the reset paths); sign-off's clocks check failed on port skew (86.2 ps at SS, 2 of 687 port registers); stopped before mutants and drc
     - +10.5 (flow's view)
     - 0
     - +10.6 at FF (flow's view)
     - 0 (global route)
     - 0
     - not recorded
   * - top-fix-4
     - 429bbdc
     - echo_tracker (p8 views)
     - fix stage with the port leaf move (two valid registers moved, 4 setup swaps); SIGNOFF PASS echo_tracker (29 checks) in ``make signoff`` at 60ae785, every own script passing
     - +10.3 (sign-off)
     - 0
     - +10.6 at FF (sign-off)
     - 0 (global route)
     - 0
     - 4,973.0 (cell area, sign-off)

Stage times
-----------

Make writes every stage's wall time to ``build/stage_times.log`` since
ecf0a17. A release run starts from an empty build folder, and on this
machine at eight threads its stages take about the times below, from the
runs named. Run one after the other where they depend on each other, that is
about eight hours, more than one working session, so such a run continues
across sessions from the stamps. Two detailed routers at once need more memory
than the machine has (31 GB for the partition, 19 GB for the top, of 47 GB),
so a release run cannot share the machine with another routing run.
The table's times are the first machine's. On the machine that replaced it
on 2026-12-27, the same stages take two to three times as long
(``release.rst``, ``release_stage_times.rst``).

=========================================  ==============  =========================================
stage                                      wall time       run
=========================================  ==============  =========================================
partition synthesis                        3 min           release run at 8f9c17b (153 s)
partition floorplan, grid, placement       18 min          release run at 8f9c17b (9, 40 and 1,042 s)
partition clock tree                       11 min          release run at 8f9c17b (633 s)
partition routing and final database       63 min          route-3 (``channel_route.rst``)
partition ECO, both sessions, and GDS      75 min          p7 (``channel_eco.rst``)
partition views, four                      2 min           p7, ``stage_times.log``
top synthesis                              1 min           CI on a522aca (36 s)
top floorplan, grid, placement             6 min           top-route-6, ``stage_times.log``
top clock tree                             11 min          top-route-6 (672 s)
top routing and final database             72 min          top-route-6 (4,232 and 49 s)
top ECO and GDS                            103 min         top-eco-6 (6,172 s, ``top_eco.rst``)
top fix stage, both parts                  33 min          top-fix-1 (1,996 s, ``top_eco.rst``)
partition sign-off                         19 to 21 min    p7, beside the top's build (1,122, 1,275 and 1,130 s)
top sign-off                               51 min          top-fix-2 (3,034 s)
scan shift, flat timing                    63 and 45 min   top-fix-2, beside the sign-off runs (``scan.rst``, ``flat_timing.rst``)
=========================================  ==============  =========================================

Sign-off history
----------------

How the levels reached their first SIGNOFF PASS, before the closure run below.

``make signoff`` ran on a
clean checkout (the build folder kept, so stages whose inputs were unchanged
stood): it made the partition's ECO stage by ``make``, both sessions, and its
views (p6), and sign-off on it reads SIGNOFF PASS echo_channel (28
checks, ``runs/channel_eco.rst``). p6's Liberty views differ from p5's, so the
same run made the top again from its floorplan (top-route-5,
``runs/top_route.rst``) and its ECO stage (top-eco-3, ``runs/top_eco.rst``). That
sign-off missed setup at three scan inputs by up to 21.4 ps, because the
ECO's hold uncertainty at the partitions' clock pins had replaced the setup
uncertainty there. With that fixed, the top's ECO stage ran again by ``make``
(top-eco-4), and a second ``make signoff`` on a clean checkout of the fix
(cb06483) signed the partition off again (SIGNOFF PASS). The top's sign-off
in it passed 26 checks, slack (setup +8.4 ps at SS, hold +4.4 ps at FF),
electrical, drc, lvs and routing among them, but power, ir and levels could
not run: the partition's sign-off beside it was rewriting the report that
they read. The target now runs the top's sign-off after the partition's
(a01a34e). Run in that order on a clean checkout of a01a34e, the top's
sign-off of every check reads SIGNOFF PASS echo_tracker (29 checks). Both
levels are signed off.

Flat timing of the whole die had then missed setup by 89.4 ps on the scan
inputs into the partitions. Most of that (78 ps) was the script's own
reference for the port budgets, the mean over every register of the die,
where sign-off at the top counts from the top's registers; the script now
counts as sign-off does (``runs/flat_timing.rst``). The rest came from the
top's ECO stage, whose hold repair had timed the chains' new nets with no
wire and put a delay cell on 26 scan inputs. With that fixed, the ECO stage
ran again by ``make`` (top-eco-5, ``runs/top_eco.rst``), and ``make signoff`` on a
clean checkout of ed5ec69 signed both levels off again, with every own
check passing, flat timing included.

Closure run
-----------

The partition's ECO then gave its clock split's new nets placement estimates
(p7), and p7's views carry input transition limits, so the top was made again
on them. Its routing stage stopped on GRT-0183 until the placement's long-wire
buffers beside the keep-out were taken out before global routing
(top-route-6). Its ECO stage (top-eco-6) left setup, slew and, in flat timing,
the ring reset short, and a fix stage on the ECO database mends them by one
buffer and LVT swaps (top-fix-1, top-fix-2; ``runs/top_eco.rst``). ``make
signoff`` on a clean checkout of 1507c9f, the last flow change, reads SIGNOFF
PASS echo_channel (28 checks) and SIGNOFF PASS echo_tracker (29 checks), and
every own script passes (exit 0, 69 minutes).

Records
-------

* ``synthesis.rst``: first cell counts of both levels and the choice of
  NOISE_GROUPS.
* ``adders.rst``: the final adders of the multipliers, and the Han-Carlson
  mapping.
* ``channel_place.rst``: placement of the partition.
* ``mutants.rst``: the mutant runs of both levels, the partition bench, the
  saturation runs and the proofs of the survivors that no bench can show.
* ``ci.rst``: the landing checks side by side, and the time of each step.
* ``top_place.rst``: placement of the top level.
* ``scan.rst``: scan stitching and the shift simulation.
* ``reset_xcheck.rst``: the four-state reset check.
* ``flat_timing.rst``: flat timing of the die.
* ``channel_cts.rst``: the partition's clock trees.
* ``channel_route.rst``: the routed partition, with sign-off's trial runs.
* ``top_route.rst``: the top's clock trees and routing, to top-route-6 on
  p7's views and top-route-7 on p8's.
* ``channel_eco.rst``: the partition's ECO stage and its sign-off runs (p5,
  p6 and p7 from ``make signoff``); ``echo_channel_route.png`` is p6.
* ``top_eco.rst``: the top's ECO stage (top-eco-1 to top-eco-7), the fix
  stage (top-fix-1 to top-fix-4) and their sign-off runs;
  ``echo_tracker_eco.png`` is the top after top-eco-5.
* ``ir.rst``: static IR drop.
* ``handoff.rst``: the hand-off views and why the top's timing models are
  corrected after ``write_timing_model``; ``echo_tracker_die.png`` is the
  hand-off GDS of top-fix-4 (``make die-picture``).
* ``hold_buffers.rst``: the hold cells of both levels, at the clock tree
  stage and in the signed-off databases, by the endpoints that they serve.
* ``status_reset.rst``: the status crossing's reset, its bench runs, and the
  layout of the changed RTL (p8 and the top after it);
  ``echo_channel_p8.png`` is p8.
* ``signoff.csv``: the figures that ``signoff run --record`` wrote from
  the partition's sign-off run on p8 and the top's on top-fix-4
  (``top_eco.rst``, ``make signoff`` at 60ae785).
