Scan chains and the shift simulation
====================================

Chains are stitched by location after global placement
(``flow/scripts/scan_stitch.tcl``): four ``core_clk`` chains and one
``ring_clk`` chain in a partition, chains 30 and 31 (``core_clk``) and 32
(``ring_clk``) at the top, and the partitions' chains through the top's
ports.

Stitching rule
--------------

In the placed partition of commit 987138c the stitching had put the first
stage of several synchronizers (the ``meta`` register of ``sync_2ff``) in the
middle of a chain, followed by an unrelated flop, and an earlier run started
the ring chain on ``u_ring_reset_sync.meta``. Sign-off's crossings check
allows such a stage one input from outside its domain and no load but its
second stage. Each first stage is now stitched directly ahead of its own
second stage, found by tracing its output through buffers to exactly one
``D`` pin on the same clock, and such a pair never opens or closes a chain.
``scripts/check_floorplan.py`` holds both rules; on the earlier database it
fails four of the five partition chains::

    FAIL scan:chain1: synchronizer stage u_core_reset_sync.meta$_DFF_P_ is followed by
         u_noise.nis_carry_c12\[18\]$_DFF_P_, not by its own second stage

and on place-7 every chain passes (1,775, 1,777, 1,775 and 1,779 flops on
``core_clk``, 341 on ``ring_clk``).

The stitching also renames a tie net that synthesis had called ``scan_out[0]``
and shared with constant ``D`` pins. The netlist written from the database
otherwise drove that port from both the tie cell and the chain.

Shift simulation
----------------

``scripts/scan_shift.py`` writes each level's netlist from its database (the
partition's too, for the top), runs it in Icarus with the kit's cell and SRAM
models, read at run time with their specify blocks removed, holds
``scan_en`` and ``test_mode`` at 1 and shifts a random pattern through every
chain. Each chain must return the pattern's last 256 bits after exactly its
length, inverted when the length is odd. On the placed databases of the runs
in ``runs/channel_place.rst`` and ``runs/top_place.rst``:

=====================================  ==================================  ===========  ======
netlist                                chain lengths                       result       time
=====================================  ==================================  ===========  ======
partition, new stitching               1768, 1769, 1771, 1768; ring 341    5 of 5 pass  6 min
partition, earlier stitching           1769 x 4; ring 341                  5 of 5 pass  6 min
top with six partitions                30: 2219, 31: 2220, 32: 378         33 of 33     64 min
=====================================  ==================================  ===========  ======

The check was seen to fail: with ``scan_out[0]`` and ``scan_out[3]``
swapped and one ``SI`` tied to 0 in a copy of the partition's netlist,
chains 0, 3 and 4 fail and 1 and 2 pass. It also fails when Icarus is
missing, exits with an error or runs past its time-out. No routed netlist
has been simulated yet.

Tree buffers that the placement script builds for ``scan_en`` and the resets
had the same names as their nets, which made the written netlist illegal.
They now get distinct names. The simulation renamed them in its own copy
until then.

Routed partition (run r2)
-------------------------

``python3 scripts/scan_shift.py echo_channel --odb build/r2/echo_channel/6_final.odb``
on the final database of run r2, with its hold buffers and clock tree::

    chain  clock      flops measured  inverts  result
        0  core_clk    1775     1775  yes      PASS
        1  core_clk    1777     1777  yes      PASS
        2  core_clk    1775     1775  yes      PASS
        3  core_clk    1779     1779  yes      PASS
        4  ring_clk     341      341  yes      PASS
    scan shift: PASS, 5 of 5 chains shift their pattern after their length, inverted where the length is odd

The partition's ECO database (eco-3) passes the same way, 5 of 5 chains with
the same lengths (``make scan-sim SCAN_STAGE=6_eco`` in a scratch build
folder that links eco-3 and the top of the trial top-route-1). In the same
run the top's simulation passed all 33 chains through the six partition
netlists, in 68 minutes of Icarus::

       30  core_clk    2219     2219  yes      PASS
       31  core_clk    2220     2220  no       PASS
       32  ring_clk     378      378  no       PASS
    scan shift: PASS, 33 of 33 chains shift their pattern after their length, inverted where the length is odd

That top is the trial top-route-1, whose clock tree script was changed after
the run.

Top from the committed scripts (top-route-3)
--------------------------------------------

``make scan-sim BUILD_ROOT=build/top4 SCAN_STAGE=6_final
SCAN_PARTITION=build/eco4/echo_channel/6_eco.odb`` on top-route-3's final
database (scripts of d355ef9), with eco-4's first-session database as the
partition whose views the top read. The partition passed 5 of 5 chains, and
the top 33 of 33 in 69 minutes of Icarus::

       32  ring_clk     378      378  no       PASS
    scan shift: PASS, 33 of 33 chains shift their pattern after their length, inverted where the length is odd

The ECO's database of that top and the partition from the changed RTL have
not been simulated.

Partition p5 and top-route-4
----------------------------

``scripts/scan_shift.py echo_channel --odb build/echo_channel/6_eco.odb`` on
the signed-off partition (p5) passed 5 of 5 chains in 5 minutes::

        0  core_clk    1771     1771  yes      PASS
        1  core_clk    1773     1773  yes      PASS
        2  core_clk    1772     1772  no       PASS
        3  core_clk    1775     1775  yes      PASS
        4  ring_clk     341      341  yes      PASS
    scan shift: PASS, 5 of 5 chains shift their pattern after their length, inverted where the length is odd

The same script on top-route-4's final database with p5 inside
(``scripts/scan_shift.py echo_tracker --odb build/echo_tracker/6_final.odb
--partition-odb build/echo_channel/6_eco.odb``) passed 33 of 33 chains in 61
minutes of Icarus::

       31  core_clk    2220     2220  no       PASS
       32  ring_clk     378      378  no       PASS
    scan shift: PASS, 33 of 33 chains shift their pattern after their length, inverted where the length is odd

top-eco-2
---------

``make scan-sim SCAN_STAGE=6_eco`` on the top's final stage (top-eco-2, with
its rebuilt chains and buffered partition pins) and p5 passed both levels, in
55 minutes of Icarus::

    scan shift: PASS, 5 of 5 chains shift their pattern after their length, inverted where the length is odd
       30  core_clk    2219     2219  yes      PASS
       31  core_clk    2220     2220  no       PASS
       32  ring_clk     378      378  no       PASS
    scan shift: PASS, 33 of 33 chains shift their pattern after their length, inverted where the length is odd

top-eco-4
---------

``make scan-sim SCAN_STAGE=6_eco`` inside ``make signoff`` at cb06483, on the
top's final stage (top-eco-4) and p6, passed both levels, in about an hour
of Icarus beside the sign-off runs::

    scan shift: PASS, 5 of 5 chains shift their pattern after their length, inverted where the length is odd
    echo_tracker: 33 chains, 2476 shift cycles, build/scan_shift/echo_tracker/echo_tracker.v
       30  core_clk    2219     2219  yes      PASS
       31  core_clk    2220     2220  no       PASS
       32  ring_clk     378      378  no       PASS
    scan shift: PASS, 33 of 33 chains shift their pattern after their length, inverted where the length is odd

top-eco-5
---------

``make scan-sim SCAN_STAGE=6_eco`` inside ``make signoff`` on a clean
checkout of ed5ec69, on top-eco-5 and p6, passed both levels::

    scan shift: PASS, 5 of 5 chains shift their pattern after their length, inverted where the length is odd
    scan shift: PASS, 33 of 33 chains shift their pattern after their length, inverted where the length is odd

top-fix-2
---------

``make scan-sim SCAN_STAGE=6_fix SCAN_PARTITION=build/echo_channel/6_eco.odb``
inside ``make signoff`` on a clean checkout of 1507c9f, on top-fix-2 and p7,
passed both levels in 63 minutes::

    scan shift: PASS, 5 of 5 chains shift their pattern after their length, inverted where the length is odd
    scan shift: PASS, 33 of 33 chains shift their pattern after their length, inverted where the length is odd
