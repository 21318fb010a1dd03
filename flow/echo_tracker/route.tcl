# Global and detailed routing of the top

source flow/scripts/common.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/echo_tracker/settings.tcl

read_db $build/5_cts.odb
design_settings

# The long runs lie on M6 and M7, where the kit's correlation values give 28% and 14% less capacitance
# than top-route-3's extracted wires. The global-route estimates below take the extracted values, so that
# repair sees the slew of the detailed routes.
foreach {layer resistance capacitance} $extracted_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]

set reports $build/reports
set stream [open $reports/5_route_timing.rpt w]
proc report_slack {stream label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-28s %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  flush $stream
}

# long-wire buffers beside the keep-out
# Between the east strip below the keep-out and the north strip, a route can cross only upright on M7 over
# the partition whose east edge abuts the keep-out, and the nets there take detours through the channels.
# The placement's long-wire buffers lie on the straight line, so the design repair below, rerouting one of
# their nets on p7's placement, stopped with GRT-0183 (heap underflow in the 3D maze). They are taken out
# before global routing, and the repair buffers those nets along their routes. On p7's placement that took
# out 38 buffers, and setup at SS read -99.8 ps after the repair, as on top-route-5.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set partitions_north 0
set partitions_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partitions_north [expr {max($partitions_north, [[$inst getBBox] yMax])}]
    set partitions_east [expr {max($partitions_east, [[$inst getBBox] xMax])}]
  }
}
set long_wire_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$x >= $partitions_east && $y < [$keepout yMin]} {
      set below 1
    }
    if {$y >= $partitions_north && $x < [$keepout xMin]} {
      set above 1
    }
  }
  if {!($below && $above)} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match wire* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend long_wire_buffers [$inst getName]
    }
  }
}
set long_wire_buffers [lsort -unique $long_wire_buffers]
puts $stream "long-wire buffers beside the keep-out taken out: [llength $long_wire_buffers]"
# remove_buffers with no argument would take out every buffer.
if {[llength $long_wire_buffers] > 0} {
  remove_buffers {*}$long_wire_buffers
}

# global route
# Any overflow left after the congestion iterations stops the stage here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The route weighs wire resistance, as in the clock tree stage, where the tree was lined up. Without it the
# clock nets of top-route-2 took about 9,600 um more of M2 and M3, at 46 and 36 ohm/um, and hold at SS
# read -222 ps on ring_clk paths of the ring controller. The option is then cleared, so that the
# resizer's incremental routes below are ordinary ones.
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route_congestion.rpt -verbose \
  -resistance_aware
grt::set_resistance_aware 0
estimate_parasitics -global_routing
report_slack $stream "global route"

# repair on global-route parasitics
# The routes of the repairs may overflow for now. In top-route-2's first attempt the hold repair stopped
# on its own incremental routes (GRT-0232) after the first global route had needed 45 extra iterations.
# The full global route below decides on overflow.
grt::set_allow_congestion 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_route_congestion_repair.rpt
# Only hold is repaired here. Setup repair on global-route parasitics took 20 minutes for 6 ps of worst
# slack, so setup is left to the ECO, which works on extracted parasitics.
estimate_parasitics -global_routing
grt::set_allow_congestion 1
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_route_congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_slack $stream "global route, repaired"

# Layers by resistance
# The detailed router follows a second full global route by resistance, because the repairs' incremental
# routes are ordinary ones, which take long runs through the strips and channels on M2 and M3, at 46
# ohm/um against 12 on M6 and M7. With the option left on, repair_design took over 30 minutes and
# legalized three times without finishing.
global_route -congestion_iterations 100 -congestion_report_file $reports/5_route_congestion_layers.rpt -verbose \
  -resistance_aware
grt::set_resistance_aware 0
estimate_parasitics -global_routing
report_slack $stream "global route by resistance"

# Slew repair on the final routes
# The full route above moves nets off the routes that the first repair saw, so slew is repaired again, with
# a margin for the detailed routes. Drivers that the resizer leaves over the limit drive nets that no buffer
# can split, such as the north strip's input buffers, whose nets run on M7 over a partition to its scan
# inputs. They get the strongest buffer or inverter of their threshold.
set block [ord::get_db_block]
repair_design -slew_margin $route_slew_margin
set sized 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> kind flavor]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL" ||
      [get_property [get_pins [$inst getName]/Y] slew_max] <= $max_data_slew} {
    continue
  }
  replace_cell [get_cells [$inst getName]] [dict get $strongest_driver $kind]_ASAP7_75t_$flavor
  incr sized
}
puts $stream "slew repair on the final routes: $sized drivers sized up"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_route_congestion_slew.rpt
check_placement
estimate_parasitics -global_routing
report_slack $stream "global route, slew repaired"

# antennas
set antenna_violations [check_antennas -report_file $reports/5_route_antenna_global.rpt]
for {set round 0} {$antenna_violations > 0 && $round < $antenna_iterations} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement
  set antenna_violations [check_antennas -report_file $reports/5_route_antenna_global.rpt]
}
puts $stream "antenna violations after global route: $antenna_violations"

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $reports/5_route_antenna.rpt]
for {set round 0} {$antenna_violations > 0 && $round < $antenna_iterations} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $reports/5_route_antenna.rpt]
}

set drc_count [drt::detailed_route_num_drvs]
puts $stream "detailed route: $drc_count DRC markers, $antenna_violations antenna violations"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# Nets named like an instance get their own name, as in the finish stage, or the SPEF reader drops the
# parasitics of the trunk and delay nets and the extracted figures below come out wrong.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# The database goes out before extraction, which drops the router's patches.
write_db $build/5_route.odb
estimate_parasitics -global_routing
report_slack $stream "detailed route, estimated"

# extracted parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
report_slack $stream "detailed route, extracted"
close $stream

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/5_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $reports/5_route_paths.rpt
report_design_area
