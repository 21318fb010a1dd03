# ECO, second session: threshold swaps and hold on the extracted wires, and the nets that they unroute

source flow/scripts/common.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl
source flow/$level/eco_settings.tcl

read_db $build/6_eco.odb
design_settings
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The resizer stops on parasitics read from SPEF alone (EST-0104), so estimates come first.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco_$corner.spef
}

# The SDC follows the SPEF, because its port budgets take the reference register nearest the mean clock
# arrival as timed when it is read. Read ahead of the SPEF, it left rx_valid at -3.1 ps of hold at FF in
# p5's swap session, where sign-off found hold met. Its port loads are timed only once the SPEF is read again.
read_sdc constraints/$level.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_eco_$corner.spef
}
# a level's own additions to the SDC for its ECO's repair
if {[info procs eco_constraints] ne ""} {
  eco_constraints
}

# threshold swaps
# What the new wires left of setup is taken by RVT to LVT swaps alone. The twins share their layout, so a
# cell is swapped in place and keeps its wires. The resizer's own swap pass took the wires off every net of
# each cell that it tried, and those nets then needed a detailed route of the whole block.
set block [ord::get_db_block]
set reports $build/reports
set stream [open $reports/6_eco_timing.rpt a]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set swapped 0
for {set round 0} {$round < 30} {incr round} {
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set slowest ""
    set slowest_delay 0
    set previous 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [$pin instance]
        set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
        set twin [regsub {_R$} $master _L]
        if {$twin ne $master && ![regexp {^(SDF|DFF|ICG)} $master] && [[ord::get_db] findMaster $twin] ne "NULL" &&
            ![dict exists $chosen $inst] && $arrival - $previous > $slowest_delay} {
          set slowest $inst
          set slowest_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$slowest ne ""} {
      dict set chosen $slowest 1
    }
  }
  if {![dict size $chosen]} {
    break
  }
  foreach inst [dict keys $chosen] {
    replace_cell $inst [regsub {_R$} [[[sta::sta_to_db_inst $inst] getMaster] getName] _L]
    incr swapped
  }
}
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after && [regsub {_[RL]$} $before {}] ne [regsub {_[RL]$} $after {}]} {
    error "[$inst getName] changed from $before to $after, which is not a threshold twin"
  }
}
puts $stream "ECO: $swapped cells swapped to their threshold twin in $round rounds"
flush $stream

# hold on the extracted wires
# Pins whose hold the first session met on placement estimates can miss once routed (the SRAM write data
# lost 28 to 56 ps that way), so hold is repaired once more here where it misses. Its buffers need the
# whole block routed again, so hold that is met is left alone. Only the new buffers move.
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set worst_hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                           [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
puts $stream [format "worst hold after the threshold swaps: %.1f ps" $worst_hold]
set added {}
if {$worst_hold < 0} {
  # The resizer's edits reach the global router, which must be set up first: without it the resizer
  # crashed in the router's net callback. It routes no net that has wires. The resizer places its buffers
  # itself, and with the fill cells in place that failed at the top (DPL-0036). The fill goes first: taken
  # out after the parasitics were read, it stopped the repair with EST-0104 on top-eco-2.
  remove_fillers
  global_route
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_eco_$corner.spef
  }
  repair_timing -hold -hold_margin 10
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend added $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set fillers {}
  foreach cell $fill_cells {
    lappend fillers $cell
    set twin [regsub {_R$} $cell _L]
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend fillers $twin
    }
  }
  filler_placement $fillers
  check_placement
  global_connect
}
puts $stream "ECO: [llength $added] hold buffers on the extracted wires"

# The resizer's trial moves take the wires off every net of a cell they touch, even where the cell ends as
# it was (112 nets in one run).
set unrouted 0
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[$net getWire] eq "NULL" || ![dict exists $nets_before [$net getName]] ||
      [dict get $nets_before [$net getName]] ne [lsort $pins]} {
    incr unrouted
    dict set changed_nets [$net getName] 1
  }
}
puts $stream "ECO: $unrouted nets to route after the threshold swaps and hold buffers"
flush $stream

# Every signal net is routed again, as in the first session, and the clock nets that changed. Routing only
# the changed nets stopped at a scan enable pin without an access point (DRT-1231) on p5, as it had in the
# first session.
if {$unrouted > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" || [dict exists $changed_nets [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 100 -congestion_report_file $reports/6_eco_congestion.rpt -verbose
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $reports/6_eco_antenna.rpt]
  for {set round 0} {$antenna_violations > 0 && $round < $antenna_iterations} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
    set antenna_violations [check_antennas -report_file $reports/6_eco_antenna.rpt]
  }
  puts $stream "detailed route: [drt::detailed_route_num_drvs] DRC markers, $antenna_violations antenna violations"
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# written ahead of extraction, which drops the router's patches
write_db $build/6_eco.odb
write_def $build/6_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_eco_$corner.spef
  read_spef -corner $corner $build/6_eco_$corner.spef
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $stream [format "%-22s %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" "final, extracted" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
close $stream

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/6_eco_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $reports/6_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
