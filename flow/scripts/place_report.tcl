# Area, Vt and timing reports of a placed level. Placement sources it at its end, and on its own it
# reads the placed database first.
if {[ord::get_db_block] eq "NULL"} {
  source flow/scripts/common.tcl
  set level $::env(LEVEL)
  set build $::env(BUILD)
  source flow/$level/settings.tcl
  read_db $build/4_place.odb
  design_settings
  read_sdc constraints/$level.func.sdc
  estimate_parasitics -placement
}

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

