Placement of the partition
==========================

Both runs are ``make flow-place LEVEL=echo_channel`` with eight threads: the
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
