# echo_channel ECO settings, read by the ECO stage alone so that a change here leaves the earlier stages as built

# repair
# The ECO routes every net again after its repair, so its setup repair keeps a margin for the new wires.
set eco_setup_margin 10
set sram_hold_margin 30

# clock slew
# Sign-off limits clock slew to 60 ps at the typical corner. The ECO judges it at the slow corner, with
# some room for the wires that it routes again.
set clock_slew_limit 55
