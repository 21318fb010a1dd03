Final adders of the multipliers
===============================

In the first placement (``channel_place.rst``) the worst path of every unit
was a multiply that ended in a long chain of ``MAJx2`` cells, a ripple carry
of 20 to 30 stages. The worst one, in the Kalman update::

    Startpoint: u_update.k2_c13[10]$_DFF_P_
    Endpoint: u_update.kg2_i_high_c14[36]$_DFF_P_
        ... 26 of 40 stages are MAJx2, AO21, AO32 and XNOR2 in one chain
                            1529.6   data arrival time
                            -490.8   slack (VIOLATED)

Yosys's default ``$lcu`` mapping is a carry chain, and ABC does not restructure
chains that long. We map every carry chain to a Han-Carlson prefix tree
(``techmap -map +/choices/han-carlson.v`` ahead of the generic techmap), which
has log2(n) levels with the sparse fanout that the adder references recommend
for wide sums.

Unplaced timing of the same RTL, SS, ideal clocks, no wires:

==========================  ========  ========  ========
synthesis                   WNS (ps)  TNS (ns)  cells
==========================  ========  ========  ========
default carry chains        -372      -225      71,451
Han-Carlson prefix trees    -300      -106      61,864
==========================  ========  ========  ========

The prefix trees are also smaller, because ABC no longer duplicates logic to
speed up the chains. The remaining worst paths are a full multiply and a
38-bit add in one stage (``kg1``, ``kg2``, ``ak1``, ``ak2``), which the RTL
then split over more stages.
