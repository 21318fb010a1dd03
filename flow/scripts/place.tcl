# Placement with timing repair, for either level

source flow/scripts/common.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl

read_db $build/3_pdn.odb
design_settings
read_sdc constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Flops and clock gates stay RVT when repair resizes them.
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]

# Splits {pin x y} entries into groups of at most $fanout by halving along the longer side.
proc split_by_location {entries fanout} {
  if {[llength $entries] <= $fanout} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_by_location [lrange $sorted $half end] $fanout]]
}

# Buffers a net level by level: its loads are grouped by location, each group gets a buffer at its centre,
# and the new buffers' inputs are grouped again until the driver sees no more than $fanout loads.
proc buffer_tree {net_name cell fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Buffers that timing-driven global placement put on the net go first, each one's loads moving back to
  # the net. This is done in the database because remove_buffers, given these buffers by name, took out
  # every buffer in the design.
  set net [$block findNet $net_name]
  set removed 0
  while {1} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    if {$buffer eq "NULL"} {
      break
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  estimate_parasitics -placement

  set buffers 0
  set level 0
  while {1} {
    set entries {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend entries [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $entries] <= $fanout} {
      break
    }
    foreach group [split_by_location $entries $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins [lmap entry $group {lindex $entry 0}] -location [list $x $y] \
        -buffer_name ${net_name}_tree${level}_$buffers -net_name ${net_name}_tree${level}_$buffers
      incr buffers
    }
    incr level
  }
  puts "buffer tree on $net_name: $removed buffers removed, $buffers placed"
}

# global placement
if {$level eq "echo_tracker"} {
  # The top is placed by wirelength alone. In timing-driven mode the placer's own repair put long-wire
  # buffers over the partitions and then stopped on one of them (RSZ-2008), and in routability mode it
  # counted every tile over a partition as congested. The floorplan has already placed the top's stream,
  # statistics and reset registers.
  global_placement -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}
source flow/scripts/scan_stitch.tcl

# repair_design alone buffers scan_en along one Steiner tree, a chain of some 25 buffers to the far flops
# that misses the functional budget by over a nanosecond, so the net gets a tree by location first.
buffer_tree scan_en BUFx8_ASAP7_75t_R 24

# The top's synchronized core reset reaches every top register in one cycle, from the west strip to the
# east strip, through buffers that synthesis placed by logic and not by location. Through them the reset
# missed the west strip by 255 ps, so its trees are rebuilt by location. The reset register has only an
# inverting output, and the inverters that give the active-low copy move next to it first, because their
# loads span the die too.
if {$level eq "echo_tracker"} {
  set reset_box [[[ord::get_db_block] findInst {core_reset_n$_DFF_P_}] getBBox]
  set pending [list [[ord::get_db_block] findNet core_reset]]
  set inverted {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending $output
      } else {
        $inst setLocation [$reset_box xMin] [$reset_box yMin]
        lappend inverted [$output getName]
      }
    }
  }
  foreach net_name $inverted {
    buffer_tree $net_name BUFx8_ASAP7_75t_R 24
  }
  buffer_tree core_reset BUFx8_ASAP7_75t_R 24
}

# electrical and timing repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]
repair_design
repair_timing -setup -repair_tns 100

# legal placement
detailed_placement

# Buffers that repair puts on the long nets to the SRAM pins land in the rowless SRAM band, and legalizing
# moves them down by up to 90 um. A second round of repair on the legal placement took the worst slack
# from -136 to -76 ps.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

write_db $build/4_place.odb

# area and Vt
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create logic 0 rvt 0 lvt 0 area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr counts logic
  if {[string match *_ASAP7_75t_R [$master getName]]} {
    dict incr counts rvt
  } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
    dict incr counts lvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set stream [open $reports/4_place_area.rpt w]
dict with counts {
  puts $stream [format "utilization %.1f%% (%.0f of %.0f um2, cells, taps and macros)" \
    [expr {100 * $area / $core_area}] $area $core_area]
  puts $stream [format "cells %d without taps, RVT %d (%.1f%%), LVT %d" $logic $rvt [expr {100.0 * $rvt / $logic}] $lvt]
}
close $stream

# Slack by corner, and by unit: a unit is the first part of an endpoint's hierarchical name, so that the
# worst paths show where logic is too deep.
proc unit_of {pin} {
  global level
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return "(ports)"
  }
  set dot [string first . [string range $name 0 $slash]]
  return [expr {$dot < 0 ? "($level)" : [string range $name 0 [expr {$dot - 1}]]}]
}

set stream [open $reports/4_place_timing.rpt w]
puts $stream "setup slack after placement, ideal clocks"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $stream [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
}

set worst_by_unit [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  set unit [unit_of $endpoint]
  dict lappend worst_by_unit $unit [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name $endpoint]]
}
puts $stream "\nworst setup slack by unit of the endpoint, slow corner"
puts $stream [format "%-24s %9s %9s %8s  %s" unit "WNS ps" "TNS ps" failing "worst endpoint"]
dict for {unit ends} $worst_by_unit {
  set ends [lsort -real -index 0 $ends]
  set tns 0.0
  set failing 0
  foreach end $ends {
    if {[lindex $end 0] < 0} {
      set tns [expr {$tns + [lindex $end 0]}]
      incr failing
    }
  }
  lassign [lindex $ends 0] slack start finish
  puts $stream [format "%-24s %9.1f %9.1f %8d  %s" $unit $slack $tns $failing $finish]
}
close $stream

set stream [open $reports/4_place_timing.rpt a]
puts $stream "\nworst path of each unit, slow corner"
close $stream
dict for {unit ends} $worst_by_unit {
  lassign [lindex [lsort -real -index 0 $ends] 0] slack start finish
  report_checks -path_delay max -scenes slow -to $finish -fields {fanout capacitance slew} -digits 1 \
    >> $reports/4_place_timing.rpt
}

# Shift mode is only checked here: the func constraints above are what placement repaired against.
read_sdc -mode shift constraints/$level.shift.sdc
define_scene shift_slow -mode shift -liberty $libs_slow
define_scene shift_fast -mode shift -liberty $libs_fast
set stream [open $reports/4_place_timing.rpt a]
puts $stream "\nshift mode, ideal clocks"
foreach corner {shift_slow shift_fast} {
  set scene [sta::find_scene $corner]
  puts $stream [format "%-10s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $stream
