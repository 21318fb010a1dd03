# echo_tracker ECO settings, read by the ECO stage alone so that a change here leaves the earlier stages as built

# Buffer chains that wander between channels are rebuilt along an L-shaped route (eco_chains.tcl): those
# whose hops add up to more than chain_detour times the distance of their ends plus chain_slack um.
set chain_buffer BUFx12f_ASAP7_75t_R
set chain_spacing 100.0
set chain_detour 1.3
set chain_slack 40.0

# The global router blocks M7 over the partitions, the layer above the highest one that their views
# obstruct: with the partitions' M6 obstruction left out of a copy of the view, its M7 capacity rose from
# 1.14 to 6.92 million tracks' worth. The first chains rebuilt over the partitions on top-route-4 were
# routed through the column channels instead, 190 to 270 um longer on M6 than planned, and one input path
# missed by 96 ps. Chains are therefore rebuilt along the channels.
set chain_cross_partitions 0

# Clock nets from one driver to loads close together with more slew than this, ps, are buffered along the
# channels (eco_chains.tcl). The resizer's design repair leaves clock nets alone.
set eco_clock_slew_limit 250

# Design repair in the ECO: the longest wire, um, and the slew margin, percent. 120 um of M2, the most
# resistive routing layer (46 ohm/um, about 0.2 fF/um), gives under 0.1 ns of Elmore delay, where the
# 200 um runs that the resizer chose unbounded reached 0.40 ns of slew on M2 to M4 at SS.
set eco_max_wire_length 120
set eco_slew_margin 20

# Nets into the partitions' pins with more slew than this, ps, are buffered along the channels
# (eco_chains.tcl), since the views set no slew limit at their pins.
set pin_slew_limit 250

# Hold at the partitions' pins
# The partition's timing view carries its hold checks without the 5% derate of its own clock tree and input
# logic. Flat timing of top-route-4 with p5 (flat-5) found hold at the partitions' rx_valid pins 28.6 ps
# worse at SS and 15.3 ps worse at FF than the top's timing on the views, so hold repair in the ECO adds
# that much uncertainty at the partitions' core clock pins, over the clock's own 8 ps. Sign-off's SDC is
# left as it is.
set partition_hold_extra 30
proc eco_constraints {} {
  global partition_hold_extra
  set pins [get_pins -quiet u_channel*/core_clk]
  if {[llength $pins] != 6} {
    error "expected the core clock pins of six partitions, found [llength $pins]"
  }
  set_clock_uncertainty -hold [expr {8 + $partition_hold_extra}] $pins
  # A pin's own uncertainty replaces the clock's for both checks, so the SDC's 30 ps of setup uncertainty is
  # set again here, with the extra below. With the hold value alone, setup at these pins was timed with none:
  # top-eco-3's flow read +11.0 ps at scan_in[27] into u_channel5, where sign-off read -21.4 ps.
  global partition_setup_extra
  set_clock_uncertainty -setup [expr {30 + $partition_setup_extra}] $pins
}

# Setup at the partitions' pins
# The views leave out the same derate for setup. Flat timing of top-eco-4 read the partitions' part of the
# paths from the core scan inputs (the first scan flip-flop 311 ps down the partition's clock tree, 175 ps of
# input buffers after the pin) 20 ps slower at SS than the views give, so the ECO times setup at the
# partitions' core clock pins with that much more uncertainty too; sign-off's SDC keeps its 30 ps.
set partition_setup_extra 20
