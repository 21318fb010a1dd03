# echo_channel ECO settings, read by the ECO stage alone so that a change here leaves the earlier stages as built

# repair
# The ECO routes every net again after its repair, so its setup repair keeps a margin for the new wires.
set eco_setup_margin 10
set sram_hold_margin 30

# clock slew
# Sign-off limits clock slew to 60 ps at the typical corner. The ECO judges it at the slow corner, with
# some room for the wires that it routes again.
set clock_slew_limit 55
# Widest group of registers that one split buffer takes from a leaf whose registers all have slow edges. One
# leaf of the c1 stage's clock spread 13 registers over 165 um and reached 153.8 ps at TT in p8.
set clock_cluster_span 40
