Hand-off views
==============

``make handoff`` writes the views of the signed-off block (top-eco-5 with p6)
into ``build/handoff`` and checks them (Integration notes, section Hand-off
views). These runs read copies of the two final databases, linked where the
flow leaves them.

Timing model from write_timing_model alone
------------------------------------------

A first model was written at SS the way the partition's views are, from the
routed top with its SPEF and the partition's slow view, and the SDC without
its driving cell. Timed against the routed top (``scripts/port_timing.tcl``,
the same netlist and SPEF, each port against the edge at the clock pin), it
missed by tens of picoseconds everywhere::

    rx0_valid  setup rise   model -447.51   routed, 5% OCV -398.48
    rx0_valid  hold rise    model  607.09   routed, 5% OCV  665.58
    out0_valid late rise    model 1158.59 at 1.44 fF   routed 1123.73 at 1.44 fF (nominal)

Two causes. ``write_timing_model`` leaves out the SDC's derate: without it
the routed top gives exactly the model's figures (-447.51 and 607.09). And it
adds the SDC's ``set_load 10`` to every load index of the output tables: the
routed top at 11.44 fF gives 1158.05 ps. Its insertion delays were nominal as
well, and its minimum for ``ring_clk`` (527.8 ps) was the arrival at the
partitions' clock pins, without their own trees (728.1 ps with them).

Fix
---

The model's SDC leaves out ``set_load`` as well as ``set_driving_cell``. A
second session on the same database measures every input check with and
without the derate, and ``flow/scripts/handoff_model.py`` checks the nominal
figures against the written ones (all 1,844 within 0.009 ps at SS) and puts
the derated ones in their place, with the insertion delays measured through
the partitions' trees. Clock-to-output stays nominal, for the SoC's derate.

The abstract had one more fault. ``write_abstract_lef -bloat_occupied_layers``
obstructs every occupied layer in full, M9 too, which covered the supply pins
that the SoC connects to. The hand-off abstract leaves the M9 obstruction
out, and the check holds the pins clear of it.

============================================  ===========  ===========  ===========  ===========
figure (worst over the ports, ps)             first model  hand-off     first model  hand-off
                                              SS           SS           FF           FF
============================================  ===========  ===========  ===========  ===========
input setup check, optimistic by              109.8        0.00         70.1         0.00
input hold check, optimistic by               101.9        0.00         61.5         0.00
late clock-to-output at 10 fF                 +34.4        -0.69        not run      -0.71
============================================  ===========  ===========  ===========  ===========

The first model's setup and hold columns are the derate's share measured on
the routed top at each corner, since the first model's checks equal the
nominal figures. Its output error at 10 fF was measured only at SS, on
``out0_valid`` and without derate. The hand-off columns are the check of ``make handoff`` at
b95e8cb.

On top-fix-2 and p7
-------------------

``make -j2 handoff`` at 1507c9f, from an empty ``build/handoff`` beside that
commit's ``make signoff``, built every view and the check passed (28 views).
The figures, in ps::

    PASS  timing:slow:setup            924 figures, worst +0.00 ps at scan_en fall on core_clk, tolerance 2
    PASS  timing:slow:hold             920 figures, worst +0.00 ps at rx0_sym_start rise on core_clk, tolerance 2
    PASS  timing:slow:late             624 figures, worst -0.73 ps at out2_i[6] rise on core_clk, tolerance 2
    PASS  timing:slow:early            624 figures, model later by up to +48.17 ps at scan_out[30] fall, allowance 60
    PASS  timing:fast:late             624 figures, worst -0.75 ps at out2_i[6] rise on core_clk, tolerance 2
    PASS  timing:fast:early            624 figures, model later by up to +28.72 ps at scan_out[30] fall, allowance 60
    handoff check: PASS

``make handoff-tables RUN="top-fix-2 with p7"`` wrote the pin map and port
tables of the integration notes, and ``make die-picture`` the README's
picture.

On top-fix-4 and p8
-------------------

``make -j2 handoff`` at 429bbdc, from an empty ``build/handoff`` beside that
commit's ``make signoff``, built every view of top-fix-4 and p8, and the
check passed. After top-fix-4 was signed off (``make signoff`` at 60ae785,
``runs/top_eco.rst``), ``make handoff`` at 23a989e built every view again in about
16 minutes, one session at a time, and the check passed with the same
figures, in ps::

    PASS  timing:slow:setup            924 figures, worst +0.00 ps at rx2_sym_start fall on core_clk, tolerance 2
    PASS  timing:slow:hold             920 figures, worst +0.00 ps at rx0_sym_start rise on core_clk, tolerance 2
    PASS  timing:slow:late             624 figures, worst -0.70 ps at out0_q[3] rise on core_clk, tolerance 2
    PASS  timing:slow:early            624 figures, model later by up to +47.20 ps at scan_out[31] fall, allowance 60
    PASS  timing:fast:late             624 figures, worst -0.72 ps at out0_q[3] rise on core_clk, tolerance 2
    PASS  timing:fast:early            624 figures, model later by up to +28.87 ps at scan_out[32] fall, allowance 60
    handoff check: PASS

``make handoff-tables RUN="top-fix-4 with p8"`` wrote the pin map and port
tables of the integration notes, and ``make die-picture`` the README's
picture, ``echo_tracker_die.png``.

What the check does not cover
-----------------------------

The TT model is read but not compared. The models' early clock-to-output is
not the block's: with one arc per edge the SoC's early derate of the late arc
lies up to 46.7 ps (SS) and 26.7 ps (FF) after the routed top's early path, on
``scan_out[31]`` of top-eco-5 (48.2 and 28.7 ps on ``scan_out[30]`` of
top-fix-2, 47.2 ps on ``scan_out[31]`` and 28.9 ps on ``scan_out[32]`` of
top-fix-4), and up to 19.7 ps at FF on the stream outputs (19.5 ps on
top-fix-4). The check
holds this to 60 ps, and the integration notes give it as a hold margin.
The partition's views, shipped as the top read them, have the same two faults
(``out_i[0]`` 508.8 ps in the slow view at 1.44 fF against 494.7 ps on p6,
and checks without OCV). They were not rewritten, since the top was signed off
with them and flat timing passed.
