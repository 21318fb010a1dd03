Placement of the partition
==========================

All runs are ``make flow-place LEVEL=echo_channel`` with eight threads: the
floorplan with the SRAM row and pins, the power grid, timing-driven global
placement, scan stitching, ``repair_design``, ``repair_timing`` and detailed
placement. Slack is at SS with 5% OCV and 30 ps of uncertainty, ideal clocks.

place-1 (commit c559263, 71,777 cells)
--------------------------------------

::

    Design area 20519 um^2 53% utilization.        (floorplan)
    final | ... | -489.073 | -361792.0 | -1147066.6 | 5836 | u_update.kg2_i_high_c14\[36\]$_DFF_P_/D
    Design area 22748 um^2 59% utilization.        (placed)
    slow  WNS   -490.8 ps  TNS -1145289.3 ps
    fast  WNS     63.7 ps  TNS        0.0 ps

Every unit failed by 360 to 490 ps. The worst paths were multiplies whose
final adder was a ripple chain (``adders.rst``), and in the Kalman update a
multiply and a 38-bit add shared one stage. Before repair the worst endpoint
was the scan enable of the state bank's write register: ``scan_en`` is timed
in the flow's functional SDC (sign-off holds it at 0), and one Steiner tree of
buffers reached 7,000 flops a nanosecond late.

Fixes for the next run: prefix-tree adders in synthesis, the gain and
covariance products of the update split over more stages in the RTL, and a
buffer tree for ``scan_en`` built by location before repair.

place-2 (commit f3297e9 RTL, Han-Carlson synthesis, 62,113 cells)
------------------------------------------------------------------

::

    final | 118 | 1156 | 86 | 41 | 62 | +0.0% | -239.027 | -65569.1 | -472827.8 | 3905 | u_update.ak2_c15\[8\]$_SDFF_PP0_/D
    Design area 20727 um^2 54% utilization.
    slow  WNS   -239.2 ps  TNS  -465401.6 ps
    fast  WNS     99.6 ps  TNS        0.0 ps

    unit                        WNS ps    TNS ps  failing  worst endpoint
    u_update                    -239.2 -163548.4     1550  u_update.ak2_c15[8]$_SDFF_PP0_/D
    u_noise                     -219.5 -119236.1      749  u_noise.q_sum_c2[25]$_DFF_P_/D
    (top)                       -217.4  -50529.6      414  stat_data[19]$_DFF_P_/SE
    u_state_bank                -217.1  -20602.3      147  u_state_bank.write_word_c18[39]$_DFF_P_/D
    u_reciprocal                -212.4  -19900.3      151  ...u_newton_first.g_term[0].g_digit[4].negative$_DFF_P_/D
    u_sequencer                 -180.3   -8851.2       76  u_sequencer.run_group[0]$_DFFE_PP_/D

================  ========  ========
figure            place-1   place-2
================  ========  ========
cells, synthesis  71,777    62,113
WNS slow (ps)     -490.8    -239.2
TNS slow (ns)     -1,145    -465
WNS fast (ps)     63.7      99.6
placed area       59%       54%
================  ========  ========

The run halved the worst slack but is still four times the goal of -56 ps.
The rest is of two kinds. Many endpoints near -210 ps are scan enable pins
(``/SE``), still the ``scan_en`` tree, for which the location-built tree was
added to ``flow/scripts/place.tcl`` after this run. The functional misses are
the update's ``ak2`` product, the group process noise ``q_sum``, the state
word write mux and the first Newton multiply, each still over 830 ps of logic.
Hold was not checked, since no clock tree was built. The report's last step
stopped on a Tcl error in the reporting code after the database was written.

place-3 (ABC delay script, 75,344 cells)
----------------------------------------

Synthesis now maps with a delay script of ABC (five rounds of structural
choices and delay mapping, then buffering and sizing) in place of the default
one, which left the update's wide adds about 100 ps over a stage before
placement. The RTL is that of commit 688ba9a (NOISE_GROUPS = 16). The run was
made from the working tree while the floorplan was changed to follow the
synthesized area (height from the area at 53%) and ``scan_en`` got its
location-built tree, so its flow scripts are those committed with this
record, give or take later edits to the scan stitching and the report.

::

    final |   3 | 621 | 26 | 7 | 68 | +0.1% | -72.809 | -10.8 | -853.1 | 17 | hp_i_c3\[2\]$_DFF_P_/D
    Design area 21640 um^2 56% utilization.
    slow  WNS    -70.1 ps  TNS     -954.4 ps
    fast  WNS    271.8 ps  TNS        0.0 ps

    unit                        WNS ps    TNS ps  failing  worst endpoint
    (top)                        -70.1    -830.4       24  hp_i_c3[2]$_DFF_P_/D
    u_state_bank                 -35.0    -107.5        4  u_state_bank.g_bank[4].u_sram.u_ram/ce_in
    u_sequencer                   -4.4      -4.4        1  u_sequencer.run_open$_SDFFE_PN0P_/D
    u_statistics                  -2.6      -6.0        5  u_statistics.g_power[0].sum_c6[19]$_DFF_P_/D

================  ========  ========  ========
figure            place-1   place-2   place-3
================  ========  ========  ========
cells, synthesis  71,777    62,113    75,344
WNS slow (ps)     -490.8    -239.2    -70.1
TNS slow (ns)     -1,145    -465      -0.95
WNS fast (ps)     63.7      99.6      271.8
placed area       59%       54%       56%
================  ========  ========  ========

The arithmetic now fits its stages. What is left is the state bank: the SRAM's
218 ps clock-to-output (typical view, derated 10%), the 8:1 read mux and
``h' = h + d`` in one stage ending at ``hp_i_c3``, and the SRAM enable. This
is 14 ps beyond the trial goal of -56 ps. Moving the add into the next stage,
which has room, is the next RTL change. Hold and the clock tree were not run.
The cell count grew by 21%, the price of the delay script.

Flow changes from place-4 on
----------------------------

From place-4 on the placement script keeps the synthesis buffers through
repair (only the ``scan_en`` tree is rebuilt by location) and runs
``repair_design`` and ``repair_timing`` a second time on the legal placement,
because legalizing moved the buffers on the SRAM nets out of the rowless SRAM
band by up to 90 um. The SRAM pin channels are 16.5 um wide, which gives a
core of 199.8 x 194.4 um at the synthesized area. All runs below use four
threads.

place-4 (commit 987138c with ``h' = h + d`` moved into c3, 74,965 cells)
-------------------------------------------------------------------------

The add was taken out of c2 and put in front of the complex multiply's first
stage, whose rows are selected by the early reference, so that c2 held only
the SRAM and the read mux::

    final | 15 | 1918 | 273 | 27 | 545 | +0.2% | -98.433 | -6010.0 | -10038.0 | 358 | u_cancel.real_sum_c4\[15\]$_DFF_P_/D
    slow  WNS    -90.9 ps  TNS    -8838.8 ps

    unit                        WNS ps    TNS ps  failing  worst endpoint
    u_cancel                     -90.9   -4746.8       93  u_cancel.real_carry_c4[20]$_DFF_P_/D
    u_update                     -61.9   -1601.1       85  u_update.p22_c17[7]$_DFF_P_/D

The multiply's first stage had less room than the add needs, so the idea
failed. This run was not committed.

place-5 (commit 7096248, state word holds ``h'``, 75,281 cells)
---------------------------------------------------------------

The word now keeps the coefficient predicted for the slot's next bin,
``sat16(h + d)``, formed in c17 where the update has room, so neither c2 nor
c3 has an add (DR-18)::

    final | 2 | 77 | 5 | 0 | 27 | +0.0% | -118.859 | -1227.8 | -238.9 | 3 | u_sequencer.run_group\[2\]$_DFFE_PP_/D
    utilization 55.6% (21615 of 38841 um2, cells, taps and macros)
    slow  WNS   -116.0 ps  TNS     -231.8 ps
    fast  WNS    277.6 ps  TNS        0.0 ps

    unit                        WNS ps    TNS ps  failing  worst endpoint
    u_sequencer                 -116.0    -228.2        2  u_sequencer.run_group[2]$_DFFE_PP_/D
    (echo_channel)                -3.4      -3.4        1  status[15]$_SDFFE_PN0P_/D
    u_statistics                  -0.2      -0.2        1  u_statistics.g_power[1].sum_c6[11]$_DFF_P_/D
    u_noise                        2.8       0.0        0  ...
    u_cancel                       7.3       0.0        0  u_cancel.real_sum_c4[16]$_DFF_P_/D
    u_state_bank                   9.6       0.0        0  u_state_bank.write_word_c18[47]$_DFF_P_/D

Every unit but the sequencer now meets. Its two failing endpoints are the
enable of the run group register: the group multiply of c0 (``index *
NOISE_GROUPS * 139811``, 830 ps with its carry chain), the compare with the
open run's group, and the run logic's high-fanout enable, one after the other
in one cycle. The next change tests the open run's index range from the
registered run group instead, which leaves the multiply only on the group
number's own registers.

place-6 (commit 0e3fd8c, run-range test in the sequencer, 74,460 cells)
------------------------------------------------------------------------

::

    final | 4 | 95 | 18 | 0 | 91 | +0.0% | -34.879 | -718.9 | -200.6 | 17 | u_update.kg2_i_c15\[45\]$_DFF_P_/D
    utilization 55.6% (21586 of 38841 um2, cells, taps and macros)
    cells 76280 without taps, RVT 70127 (91.9%), LVT 6153
    slow  WNS    -32.7 ps  TNS     -173.5 ps
    fast  WNS    285.9 ps  TNS        0.0 ps

    unit                        WNS ps    TNS ps  failing  worst endpoint
    u_update                     -32.7     -83.0        5  u_update.kg2_i_c15[45]$_DFF_P_/D
    u_noise                      -21.0     -70.6       10  u_noise.q_sum_c2[15]$_DFF_P_/D
    (echo_channel)               -19.9     -19.9        1  status[15]$_SDFFE_PN0P_/D
    u_statistics                   2.0       0.0        0  u_statistics.prx[31]$_DFF_P_/D
    u_sequencer                    3.5       0.0        0  u_sequencer.run_last[7]$_DFF_P_/D
    u_cancel                      28.0       0.0        0  u_cancel.real_sum_c4[9]$_DFF_P_/D

The sequencer meets, and the worst slack is -32.7 ps, within the trial goal
of -56 ps (about 5% of the period). The worst paths left are the carry-
propagate add of the update's second gain product (``kg2``, 46 bits), the
group scale read with the process-noise multiply in c1, and the status
counter. Before repair the scale read was the worst path of the run, at
-184 ps. The placement's report step stopped on a Tcl error because the script
was edited while the run went on, after the database had been written, so its
report was made again from ``4_place.odb`` by ``flow/scripts/place_report.tcl``.
The reciprocal's stages (DR-2) all meet (``u_reciprocal`` +4.6 ps).
Hold and the clock tree were not run here.

================  ========  ========  ========  ========  ========
figure            place-3   place-4   place-5   place-6   goal
================  ========  ========  ========  ========  ========
WNS slow (ps)     -70.1     -90.9     -116.0    -32.7     -56
TNS slow (ns)     -0.95     -8.84     -0.23     -0.17
failing units     3         9         3         3
WNS fast (ps)     271.8     277.1     277.6     285.9
placed area       56%       56.1%     55.6%     55.6%
================  ========  ========  ========  ========  ========

place-7 (commit 6265c89, one-hot group select for the scale read, 75,171 cells)
-------------------------------------------------------------------------------

The scale read of c1 now takes a one-hot group select, registered in c0 from
the same index ranges as the run test, so that it is an AND-OR in front of
the process-noise multiply instead of a 6-bit decode and a chain of
multiplexers::

    final | 0 | 22 | 3 | 0 | 3 | +0.0% | 0.445 | 0.0 | 0.0 | 0 | u_sequencer.run_first\[5\]$_DFF_P_/D
    utilization 55.5% (21567 of 38841 um2, cells, taps and macros)
    cells 75772 without taps, RVT 71872 (94.9%), LVT 3900
    slow  WNS      1.5 ps  TNS        0.0 ps
    fast  WNS    281.6 ps  TNS        0.0 ps

    unit                        WNS ps    TNS ps  failing  worst endpoint
    u_statistics                   1.5       0.0        0  u_statistics.pecho[31]$_DFF_P_/D
    u_sequencer                    2.3       0.0        0  u_sequencer.run_first[5]$_DFF_P_/D
    u_predict                      3.7       0.0        0  u_predict.u_variance...negative$_DFF_P_/D
    u_state_bank                   4.3       0.0        0  u_state_bank.write_word_c18[36]$_DFF_P_/D
    u_noise                        4.6       0.0        0  u_noise.q_sum_c2[18]$_DFF_P_/D
    u_update                       4.8       0.0        0  u_update.kg2_i_c15[44]$_DFF_P_/D
    u_cancel                       7.1       0.0        0  u_cancel.real_sum_c4[10]$_DFF_P_/D
    u_reciprocal                  23.9       0.0        0  u_reciprocal.seed_c7[8]$_DFF_P_/D

Every endpoint meets at SS with ideal clocks, and the first round of repair
already ended with positive slack. Every unit is within 24 ps of zero, so
the stages are evenly filled. The views for the top were written from this
database. The clock tree, hold and routing are the next stages.
