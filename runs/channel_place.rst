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
