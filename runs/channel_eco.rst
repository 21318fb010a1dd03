ECO of the partition
====================

The ECO stage (``flow/scripts/eco.tcl``) takes the routed partition of run r2
(``6_final``) with its extracted parasitics and fixes what routing left: the
slow clock pins, the data slew, setup and hold. It works on a copy of r2's
final database and SPEF in ``build/peco``, started by hand with the stage's
environment (``LEVEL=echo_channel BUILD=build/peco/echo_channel THREADS=8
openroad -no_init -threads 8 -exit flow/scripts/eco.tcl``), because r2's
stamps predate the fixed core height and make would rebuild the partition.

Before the ECO (r2, extracted)::

    slow setup WNS    -22.4 TNS   -883.8   hold WNS   27.8 ps
    fast setup WNS   +241.2 TNS      0.0   hold WNS   -5.1 ps

The repair is the same in every attempt. Five loads move to clock leaves of
their own (the SRAM clock buffers that hung on register leaves, and the two
register pins over the clock slew limit, ``u_pipeline.index[17]`` at 89.3 ps
and ``out_sym_start`` at 64.5 ps at SS). ``repair_design`` with a 3% slew
margin adds 9 buffers on 7 nets, setup is repaired by sizing, threshold swaps
and pin swaps, and hold by about 90 buffers.

Routing the repair
------------------

=====================================  ===========================================
attempt                                result
=====================================  ===========================================
eco-1: reroute only the 921 nets that  the router stopped twice at pins of
the repair touched                     untouched flops without an access point
                                       (DRT-1231, ``u_update.h_i_step_c16[11]/SE``,
                                       then ``u_update.p12p[122]/SI``); with those
                                       nets rerouted too, 386 markers stayed through
                                       64 passes; 1 h 21 min, nothing written
eco-2: reroute every signal and clock  0 DRC markers after 7 passes; extracted SS
net from new global routes             setup -25.2 ps, FF hold -23.2 ps (TNS
                                       -275 ps); the threshold-swap pass then
                                       stopped on EST-0104, nothing written
eco-3: reroute every signal net and    0 DRC markers, setup met after the
the clock nets that the ECO changed    threshold swaps, FF hold -12.6 ps (below)
=====================================  ===========================================

The setup repair before routing keeps a 10 ps margin (``eco_setup_margin``)
for the new wires. After extraction, setup misses are taken by RVT to LVT
swaps alone, which leave the layout as it is.

eco-3
-----

The run took 1 h 22 min on eight threads, 1 h 10 min of it in detailed
routing (peak 29.6 GB), while the top's routing ran beside it. Of 84,520
nets, 83,289 were routed again, all but the clock nets that the ECO left
alone::

    before, extracted      slow setup WNS  -22.4 TNS -883.8   hold WNS  27.8 ps
    before, extracted      fast setup WNS +241.2 TNS    0.0   hold WNS  -5.1 ps
    repaired, estimated    slow setup WNS  +10.1 TNS    0.0   hold WNS  31.5 ps
    repaired, estimated    fast setup WNS +241.2 TNS    0.0   hold WNS  15.0 ps
    ECO: 612 cells new, resized or moved, 83289 nets routed again
    detailed route: 0 DRC markers, 0 antenna violations
    routed, extracted      slow setup WNS  -15.2 TNS -157.4   hold WNS  31.2 ps
    routed, extracted      fast setup WNS +241.7 TNS    0.0   hold WNS -12.6 ps
    ECO: 19 cells swapped to their threshold twin after extraction
    after, extracted       slow setup WNS   +0.9 TNS    0.0   hold WNS  31.2 ps
    after, extracted       fast setup WNS +241.7 TNS    0.0   hold WNS -12.6 ps

=====================================  ========  ========
extracted                              r2        eco-3
=====================================  ========  ========
setup WNS at SS (ps)                   -22.4     +0.9
setup TNS at SS (ps)                   -884      0
hold WNS at FF (ps)                    -5.1      -12.6
hold TNS at FF (ps)                    -5.8      -78.2
detailed-route markers                 0         0
slew violators (stage's own report)    not run   0
=====================================  ========  ========

Setup, the slow clock pins and the data slew are taken, but hold at FF is
worse. Every hold miss is a write data pin of bank 3, for example::

    u_state_bank.write_word_c18[28]/CLK    clock arrival 220.2 ps
    g_bank[3].u_sram.u_ram/clk             clock arrival 310.7 ps, hold 50.0 ps
    wd_in[28] data arrival 333.4 ps, required 345.9 ps      -12.6 ps

The bank's clock comes 90 ps after the register's at FF, and the 50 ps hold
of the SRAM leaves no room. The hold repair met these pins with 15 ps of margin
on placement estimates, and the new wires to the pin channel took more than
that. Moving the SRAM clock buffers to leaves of their own changed the banks'
arrival too (FF hold went from -5.1 to -8.7 ps before any repair). A hold
margin sized for the SRAM pins, or delay cells placed next to them after
routing, is the next step. It has not been run.

The final database, DEF, netlist, SPEF, GDS (streamed by
``flow/scripts/stream_gds.py``) and views of eco-3 are in
``build/peco/echo_channel``.
