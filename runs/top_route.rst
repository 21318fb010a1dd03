Clock tree and routing of the top
=================================

The top's clock tree drives the six partitions' clock pins from a trunk of
repeaters along the middle channel, where every partition's clock pins face,
and then lines each column's partitions up with the top's own registers by
delay buffers. The partitions are timed by their views written after their
clock tree (run r2, ``make views VIEW_STAGE=5_cts``), so the views carry the
partitions' own insertion delay. The scripts are ``flow/echo_tracker/cts.tcl``
and the shared routing script, with the top's settings.

top-cts-1 (placed top of top-place-7, partition views of cts-2)
---------------------------------------------------------------

Run in the build folder build/topbe on a copy of the placed top, four threads::

    core_clk trunk: 6 repeaters at y 212.556 um
    round 0: columns -272.0 -142.5 -30.6 ps against the registers
    round 5: columns  +9.5   +0.9  -2.9 ps against the registers
    core_clk: 19 delay buffers

    clock pins against the top registers' mean arrival, through the views (ps)
    core_clk  slow  u_channel0 +16.6, u_channel1 +17.0, u_channel2 +0.5, u_channel3 +0.9, u_channel4 -6.2, u_channel5 -5.8
    ring_clk  slow  u_channel0  -5.0, u_channel1  +1.8, u_channel2 +40.7, u_channel3 +97.4, u_channel4 +48.4, u_channel5 +80.0

    clock tree, no repair     slow setup WNS   -171.2   hold WNS   -176.6 ps
    global route              slow setup WNS  -1453.7   hold WNS   -379.3 ps
    global route, repaired    slow setup WNS   -467.9   hold WNS    +45.3 ps
    global route, repaired    fast setup WNS   -130.3   hold WNS     +1.8 ps

Global routing left no overflow (M2 and M3 at 20% use, M7 under 1%). The
core clock lines up within 17 ps at the partitions, but ring_clk does not
(up to 97 ps late at ``u_channel3``), and setup at global route is far from
met. The worst paths have not yet been read for this record. Detailed
routing was still in its first iteration when this record was written, so
the top has no routed database, GDS, sign-off run, flat timing with
parasitics or scan shift simulation yet.
