Routing of the partition
========================

route-3 (run p5, the changed RTL)
---------------------------------

The partition built from the RTL change described under RTL freeze in the
plan (``channel_cts.rst``, p5) was routed by ``make route finish
LEVEL=echo_channel THREADS=8`` at commit ddbfac8. Routing took 61
minutes, and finish with its GDS 2. Global routing left no overflow (M2
41.1%, M3 36.7%, M4 25.4%, 646,847 um), and detailed routing took 51
minutes (peak 28.1 GB) in six iterations (16,907 markers
after the first, then 4,307, 3,501, 155, 9 and 0)::

    global route, repaired       slow setup WNS    -46.9 TNS  -11622.6   hold WNS   35.0 ps
    global route, repaired       fast setup WNS    235.2 TNS       0.0   hold WNS   11.1 ps
    detailed route: 0 DRC markers, 0 antenna violations
    detailed route, extracted    slow setup WNS    -28.7 TNS    -732.1   hold WNS   28.7 ps
    detailed route, extracted    fast setup WNS    241.4 TNS       0.0   hold WNS    7.3 ps

Against r2, setup is 6 ps worse and hold at FF 12 ps better, which is
within what the ECO stage takes. No sign-off run has read this database.

route-2 (run r2, the final netlist)
-----------------------------------

The final netlist was taken from synthesis through ``make route
LEVEL=echo_channel BUILD_ROOT=build/r2 THREADS=8``, on the clock tree of
cts-2 (``channel_cts.rst``). Global routing left no overflow (M2 40.7%, M3
37.3%, M4 24.1% used), and detailed routing took 57 minutes on eight threads
in five iterations (22,781 markers after the first, then 4,262, 3,581, 1 and
0)::

    global route, repaired       slow setup WNS    -45.2 TNS  -13899.7   hold WNS   34.1 ps
    detailed route: 0 DRC markers, 0 antenna violations
    detailed route, extracted    slow setup WNS    -22.4 TNS    -883.8   hold WNS   27.8 ps
    detailed route, extracted    fast setup WNS    241.2 TNS       0.0   hold WNS   -5.1 ps

=====================================  ========  ========
slow corner, extracted                 route-1   route-2
=====================================  ========  ========
setup WNS (ps)                         -139.4    -22.4
setup TNS (ps)                         -49,142   -884
fast corner hold WNS (ps)              +6.0      -5.1
detailed-route markers                 0         0
=====================================  ========  ========

The worst setup paths are multiplier stages that met timing at placement
with ideal clocks and now lose to the tree's skew and the wires: the partial
products into the power sums of ``u_statistics`` (-22.4 ps) and the gain
multiplies of ``u_update`` into ``sum_c14`` (-19.4 ps). They call for no RTL
change, since each is one stage of a pipelined multiply with a few ps to
find by sizing. The hold miss is an SRAM write data pin of bank 3 at the fast
corner.

Sign-off's trial on the final database and GDS (``signoff run
signoff/echo_channel.toml --only size,equiv,rtl,structure,crossings,placement,
macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,levels -D build=build/r2 -j 6``)::

    PASS  size, structure, placement, grid, macros, equiv, parasitics, corners, lvs,
          constrained, exceptions, sdc, routing
    N/A   antenna     the kit has no antenna rules
    FAIL  crossings   2 reset-level crossings unlisted, one stale shift entry
    FAIL  slack       setup/func/SS -0.022 ns, 152 of 16020 endpoints;
                      hold/func/FF and hold/shift/FF -0.005 ns at 2 SRAM write data pins
    FAIL  clocks      slew/func/TT and slew/shift/TT 84.7 ps (at most 60) at 1 of 7447 pins
    FAIL  electrical  slew/func/SS and slew/shift/SS 0.3207 ns (at most 0.32) at 6 pins
    FAIL  rtl         146 of 7608 registers' next states differ from the RTL
    PASS  drc         3 of 3 items (936 s)
    N/A   levels      no macro is a hardened block

The crossings miss was in the configuration: each domain's synchronized
reset is read by the other domain through a two-stage synchronizer, and had
no entry, while the shift-mode entry for the reset pins matched nothing,
since the shift SDC times those pins against their clocks. With the entry
added and the stale one removed, ``--only crossings`` passes (8 of 8). The
other misses are listed in ``signoff/pending``. The ECO stage has not run on
this database.


route-1 (partition netlist of place-4)
--------------------------------------

The first pass through the back end was made on the placed partition of
place-4, the netlist with ``h' = h + d`` in front of the complex multiply,
which was the placed database at hand when the back-end scripts were
written. The final RTL differs from it in the three changes of place-5 to
place-7. The stages were ``make cts route finish`` with ``BUILD_ROOT`` set to
a folder of their own and four threads, with the clock tree and routing
scripts of commit a20e364 and the finish script committed with this
record, which adds the LVT twins of the fill cells and renames nets that share
an instance's name::

    global route, repaired       slow setup WNS   -153.9 TNS  -118661.5   hold WNS     33.9 ps
    antenna violations after global route: 0
    detailed route: 0 DRC markers, 0 antenna violations
    detailed route, extracted    slow setup WNS   -139.4 TNS   -49142.7   hold WNS     18.9 ps
    detailed route, extracted    fast setup WNS    248.1 TNS        0.0   hold WNS      6.0 ps

Sign-off's layout and timing checks on the final database and GDS
(``signoff run signoff/echo_channel.toml --only placement,macros,grid,routing,
antenna,drc,lvs,slack,clocks,electrical,parasitics,corners -D build=...``)::

    PASS  placement, macros, grid, routing (0 of 88737 nets open, 0 violations)
    PASS  drc (258 rules), lvs, corners, parasitics, electrical
    N/A   antenna
    FAIL  slack   setup/func/SS -0.139 ns, u_cancel.d_q_c3[4] to u_cancel.real_sum_c4[15];
                  1316 of 15960 endpoints miss, by 48.9 ns in all
    FAIL  clocks  slew/func/TT 141.6 ps (at most 60), u_sequencer.last_index[7]/CLK; 6 of 7417 pins
    figures: utilisation 58.5%, 88,477 placed cells, wire 530,078 um

Every other timing item passes: hold at SS, TT and FF in both modes (worst
6.0 ps at FF, at an SRAM write data pin), port skew at the port registers
(29.5 ps against 55.6 ps), setup at TT and FF, and the shift mode. The
failing setup paths are those of place-4's multiply stage with the add in
front of it, which the final RTL no longer has (place-7 met every endpoint
before the tree), plus what the clock tree costs (cts-1 in
``channel_cts.rst``). The clock slew miss is six register clock pins at the
typical corner. ``scripts/check_slvt.py`` finds no shape on layer 97/0 in the
GDS and no SLVT instance in the DEF.

The final partition (place-7) has not been routed yet. The ECO stage was
started on this database when the session ended, and its result is not
recorded.
