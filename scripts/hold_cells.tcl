# Hold cells of one level's database, by master and by the endpoints that they serve, timed at FF

source flow/scripts/common.tcl
set level $::env(LEVEL)
set database $::env(HOLD_DB)
set out $::env(HOLD_OUT)
source flow/$level/settings.tcl

if {![file isfile $database] || ![file readable $database]} {
  error "cannot read the database $database"
}
if {[catch {read_db $database} message]} {
  error "cannot read the database $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "$database holds no $level block"
}
design_settings

# Hold cells are the resizer's hold buffers (hold<N>) and any of the kit's delay cells.
set hold_cells {}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* $master]} {
    lappend hold_cells [$inst getName]
    dict incr masters $master
  }
}
if {![llength $hold_cells]} {
  error "$database has no hold cells (no instance named hold<N> and no HB cell)"
}

# parasitics
# Without SPEF the nets are estimated from placement, as the clock tree stage repaired them. The top's
# clock tree stage fitted its layers' wire capacitance to extracted nets first.
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
proc load_parasitics {spef} {
  if {$spef eq ""} {
    estimate_parasitics -placement
    return
  }
  foreach corner {slow fast} {
    set file [string map [list %corner% $corner] $spef]
    if {![file readable $file]} {
      error "cannot read the SPEF $file"
    }
    read_spef -corner $corner $file
  }
}
if {$spef eq "" && [info exists extracted_layer_rc]} {
  foreach {layer resistance capacitance} $extracted_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# The flow's view: the tree built, the port budgets from the registers' mean arrival, and the test
# controls left free. The SDC follows the parasitics, as in the ECO stage.
set ::clock_tree_built 1
load_parasitics $spef
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
load_parasitics $spef
set parasitics [expr {$spef eq "" ? "placement estimates" : "SPEF $spef"}]

# Every loaded net must carry its extracted parasitics. Drivers of nets without loads are left out.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "cannot read report_parasitic_annotation: $text"
  }
  set unannotated {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL"} {
      error "cannot find the driver $name of report_parasitic_annotation"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets have no parasitics in $spef, for example [lindex $unannotated 0]"
  }
  append parasitics ", every loaded net annotated"
}

# Endpoints
# A hold cell's endpoints are those of its output's fanout, through buffers, other hold cells and logic.
# Its class comes from the worst hold path at FF that passes through it: for each endpoint, the worst path
# to it, taken from the least slack up, and for a cell on none of these, the worst path through its input.
proc port_of {name} {
  return [expr {[string first / $name] < 0}]
}

proc pin_base {name} {
  regsub {\[[0-9]+\]$} [lindex [split $name /] end] {} base
  return $base
}

set endpoints [dict create]
foreach name $hold_cells {
  foreach pin [get_fanout -from [sta::find_pin $name/Y] -endpoints_only -flat] {
    dict set endpoints [get_full_name $pin] $pin
  }
}
if {![dict size $endpoints]} {
  error "the hold cells of $database reach no timing endpoint"
}

proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $points
}

set hold_set [dict create]
foreach name $hold_cells {
  dict set hold_set $name 1
}

# The cells on a path with their delay, input to output, in ps.
proc cells_on_path {points hold_set} {
  set found [dict create]
  set previous ""
  foreach point $points {
    lassign $point name arrival
    if {[regexp {^(.*)/Y$} $name -> cell] && [dict exists $hold_set $cell] && [lindex $previous 0] eq "$cell/A"} {
      dict set found $cell [expr {$arrival - [lindex $previous 1]}]
    }
    set previous $point
  }
  return $found
}

set paths [find_timing_paths -path_delay min -scenes fast -to [dict values $endpoints] \
  -group_path_count [expr {2 * [dict size $endpoints]}] -endpoint_path_count 1]
set ranked {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack ne "INF" && $slack < 1e30} {
    lappend ranked [list $slack $path]
  }
}
set ranked [lsort -real -index 0 $ranked]

set assigned [dict create]
set path_of [dict create]
set path_info [dict create]
set index 0
# The start's clock pin: a register's CLK, an SRAM's clk, a partition's pin of the launching clock.
proc launch_pin {path start_name} {
  if {[port_of $start_name]} {
    return ""
  }
  set inst [get_full_name [[get_property $path startpoint] instance]]
  set master [[[[get_property $path startpoint] instance] cell] name]
  if {[string match fakeram* $master]} {
    return [sta::find_pin $inst/clk]
  }
  if {$master eq "echo_channel"} {
    return [sta::find_pin $inst/[sta::get_name [get_property $path startpoint_clock]]]
  }
  return [sta::find_pin $inst/CLK]
}

proc note_path {path index} {
  global path_info hold_set
  set points [path_points $path]
  set start_name [get_full_name [get_property $path startpoint]]
  dict set path_info $index [dict create start_name $start_name end_name [get_full_name [get_property $path endpoint]] \
    slack [get_property $path slack] cells [cells_on_path $points $hold_set] first [lindex $points 0 1] last [lindex $points end 1] \
    start [get_property $path startpoint] end [get_property $path endpoint] launch_pin [launch_pin $path $start_name] \
    capture_pin [get_property $path endpoint_clock_pin] clock [sta::get_name [get_property $path endpoint_clock]] \
    required [expr {[lindex $points end 1] - [get_property $path slack]}]]
}
foreach entry $ranked {
  set path [lindex $entry 1]
  note_path $path $index
  dict for {cell delay} [dict get $path_info $index cells] {
    if {![dict exists $assigned $cell]} {
      dict set assigned $cell $delay
      dict set path_of $cell $index
    }
  }
  incr index
}
set through 0
foreach name $hold_cells {
  if {[dict exists $assigned $name]} {
    continue
  }
  set path [lindex [find_timing_paths -path_delay min -scenes fast -through [sta::find_pin $name/A]] 0]
  incr through
  if {$path eq "" || [get_property $path slack] eq "INF" || [get_property $path slack] > 1e30} {
    dict set path_of $name ""
    continue
  }
  note_path $path $index
  set cells [dict get $path_info $index cells]
  if {![dict exists $cells $name]} {
    error "the worst path through $name does not show its delay"
  }
  dict set assigned $name [dict get $cells $name]
  dict set path_of $name $index
  incr index
}

# Classes
# At the top the partitions are macros like the SRAMs, told apart by their master.
proc start_kind {name start} {
  if {[port_of $name]} {
    set base [pin_base $name]
    if {$base eq "scan_in"} {
      return [list scan "scan_in port"]
    }
    if {$base in {scan_en test_mode}} {
      return [list test "$base port"]
    }
    regsub {[0-9]*_.*$} $base {} group
    return [list input "$group* port"]
  }
  set inst [$start instance]
  set master [[$inst cell] name]
  if {[string match fakeram* $master]} {
    return [list sram "SRAM output"]
  }
  if {$master eq "echo_channel"} {
    return [list partition "partition [pin_base $name]"]
  }
  return [list register "register"]
}

proc end_kind {name} {
  if {[port_of $name]} {
    set base [pin_base $name]
    if {$base eq "scan_out"} {
      return [list scan "scan_out port"]
    }
    regsub {[0-9]*_.*$} $base {} group
    return [list output "$group* port"]
  }
  set pin [sta::find_pin $name]
  set master [[[$pin instance] cell] name]
  set base [pin_base $name]
  if {[string match fakeram* $master]} {
    return [list sram $base]
  }
  if {$master eq "echo_channel"} {
    if {$base eq "scan_in"} {
      return [list scan "partition scan_in"]
    }
    return [list partition "partition $base"]
  }
  if {[string match ICG* $master]} {
    return [list register "clock gate $base"]
  }
  if {$base eq "SI"} {
    return [list scan "SI"]
  }
  return [list register $base]
}

proc classify {start_name start end_name} {
  lassign [start_kind $start_name $start] start_class start_detail
  lassign [end_kind $end_name] end_class end_detail
  if {$end_class eq "sram"} {
    return [list "SRAM inputs" "$end_detail from [string tolower $start_detail]"]
  }
  if {$end_class eq "scan" || $start_class eq "scan"} {
    return [list "scan inputs" "$start_detail to $end_detail"]
  }
  if {$start_class eq "test"} {
    return [list "test controls" "$start_detail to $end_detail"]
  }
  if {$start_class eq "input"} {
    return [list "boundary, from input ports" "$start_detail to $end_detail"]
  }
  if {$end_class eq "output"} {
    return [list "boundary, to output ports" "$start_detail to $end_detail"]
  }
  if {$end_class eq "partition"} {
    return [list "boundary, into partition pins" "$start_detail to $end_detail"]
  }
  if {$start_class eq "partition"} {
    return [list "boundary, from partition pins" "$start_detail to $end_detail"]
  }
  return [list "register to register" "$start_detail to $end_detail"]
}

# The clock arrival at a pin at FF, early or late, in ps; empty where no clock reaches it.
proc clock_arrival {pin side} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set found ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 1] eq "fast"} {
      set found [expr {$time * 1e12}]
    }
  }
  return $found
}

set classes [dict create]
set details [dict create]
set rows {}
foreach name $hold_cells {
  set master [[[$block findInst $name] getMaster] getName]
  set index [dict get $path_of $name]
  if {$index eq ""} {
    set class "no timed hold path"
    set detail "none"
    set row [list $name $master $class $detail "" "" "" ""]
  } else {
    set info [dict get $path_info $index]
    lassign [classify [dict get $info start_name] [dict get $info start] [dict get $info end_name]] class detail
    if {[dict get $info clock] ne "core_clk"} {
      append detail " ([dict get $info clock])"
    }
    set row [list $name $master $class $detail [dict get $info start_name] [dict get $info end_name] \
      [format %.1f [dict get $info slack]] \
      [format %.2f [dict get $assigned $name]]]
  }
  lappend rows $row
  dict lappend classes $class $name
  dict lappend details [list $class $detail] $name
}

# Per path at FF: the launch (a register's early clock, or the data's arrival at a port or a partition pin,
# whose view holds the partition's own clock latency), the capture clock (late), the required time and the
# data's delay without the hold cells, each from the launch.
proc path_figures {info} {
  set start_name [dict get $info start_name]
  if {[port_of $start_name] || [dict get $info launch_pin] eq "" ||
      [[[[dict get $info start] instance] cell] name] eq "echo_channel"} {
    set launch [dict get $info first]
  } else {
    set launch [clock_arrival [dict get $info launch_pin] min]
  }
  set capture [clock_arrival [dict get $info capture_pin] max]
  set delay 0.0
  dict for {cell value} [dict get $info cells] {
    set delay [expr {$delay + $value}]
  }
  if {$launch eq ""} {
    return [list "" $capture "" "" $delay [dict get $info slack]]
  }
  return [list $launch $capture [expr {[dict get $info required] - $launch}] \
    [expr {[dict get $info last] - $launch - $delay}] $delay [dict get $info slack]]
}

# SS
# The same endpoints at SS, with the hold cells' delay on each worst path there. An endpoint's slack less
# that delay estimates its slack without the cells, leaving out the wires and loads that they brought.
set served_pins [dict create]
set cells_of [dict create]
foreach name $hold_cells {
  set index [dict get $path_of $name]
  if {$index ne ""} {
    dict set served_pins [dict get $path_info $index end_name] [dict get $path_info $index end]
    dict lappend cells_of [dict get $path_info $index end_name] $name
  }
}
set slow [dict create]
set slow_assigned [dict create]
foreach path [find_timing_paths -path_delay min -scenes slow -to [dict values $served_pins] \
                -group_path_count [expr {2 * [dict size $served_pins]}] -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack > 1e30} {
    continue
  }
  set delay 0.0
  dict for {cell value} [cells_on_path [path_points $path] $hold_set] {
    set delay [expr {$delay + $value}]
    if {![dict exists $slow_assigned $cell]} {
      dict set slow_assigned $cell $value
    }
  }
  dict set slow [get_full_name [get_property $path endpoint]] [list $slack $delay]
}
dict for {name pin} $served_pins {
  if {![dict exists $slow $name]} {
    error "$name has no hold path at SS"
  }
}

proc mean {values} {
  if {![llength $values]} {
    return "n/a"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc least {values} {
  return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "n/a"}]
}

# Figures of a group of hold cells: their delay at FF and the endpoints that they serve.
proc class_figures {names} {
  global path_of path_info assigned cells_of slow slow_assigned
  set sum 0.0
  set slow_sum 0.0
  set slow_cells 0
  set seen [dict create]
  foreach name $names {
    if {[dict exists $slow_assigned $name]} {
      set slow_sum [expr {$slow_sum + [dict get $slow_assigned $name]}]
      incr slow_cells
    }
    set index [dict get $path_of $name]
    if {$index ne ""} {
      set sum [expr {$sum + [dict get $assigned $name]}]
      set end_name [dict get $path_info $index end_name]
      if {![dict exists $seen $end_name]} {
        dict set seen $end_name $index
      }
    }
  }
  set figures [dict create sum $sum slow_sum $slow_sum slow_cells $slow_cells endpoints [dict size $seen] \
    clock {} need {} data {} fast {} slow {} \
    fast_short 0 slow_short 0 spare 0]
  dict for {end_name index} $seen {
    set info [dict get $path_info $index]
    lassign [path_figures $info] launch capture need data delay slack
    if {$capture ne "" && $launch ne ""} {
      dict lappend figures clock [expr {$capture - $launch}]
    }
    if {$need ne ""} {
      dict lappend figures need $need
      dict lappend figures data $data
    }
    lassign [dict get $slow $end_name] slow_slack slow_delay
    dict lappend figures fast $slack
    dict lappend figures slow $slow_slack
    set fast_without [expr {$slack - $delay}]
    set slow_without [expr {$slow_slack - $slow_delay}]
    if {$fast_without < 0} {
      dict incr figures fast_short
    }
    if {$slow_without < 0} {
      dict incr figures slow_short
    }
    if {$fast_without >= 0 && $slow_without >= 0} {
      dict incr figures spare [llength [dict get $cells_of $end_name]]
    }
  }
  return $figures
}

set total [llength [$block getInsts]]
set stream [open $out/hold_cells.rpt w]
puts $stream "hold cells of $level in $database"
puts $stream "parasitics: $parasitics; worst hold paths at FF, SDC as in the flow (test controls free)"
puts $stream "instances $total, hold cells [llength $hold_cells] ([format %.1f [expr {100.0 * [llength $hold_cells] / $total}]]%)"
puts $stream "endpoints in their fanout [dict size $endpoints], paths [llength $ranked], cells found by a path through them $through"
puts $stream ""
puts $stream [format "%-24s %7s %9s %9s" master cells "FF ns" "SS ns"]
dict for {master count} $masters {
  set sum 0.0
  set slow_sum 0.0
  foreach row $rows {
    if {[lindex $row 1] eq $master && [lindex $row 7] ne ""} {
      set sum [expr {$sum + [lindex $row 7]}]
    }
    if {[lindex $row 1] eq $master && [dict exists $slow_assigned [lindex $row 0]]} {
      set slow_sum [expr {$slow_sum + [dict get $slow_assigned [lindex $row 0]]}]
    }
  }
  puts $stream [format "%-24s %7d %9.2f %9.2f" $master $count [expr {$sum / 1000.0}] [expr {$slow_sum / 1000.0}]]
}

# Classes, heaviest first, then the same for the detail of each class.
set ordered [lsort -integer -decreasing -index 1 [lmap {class names} $classes {list $class [llength $names]}]]
set detail_rows [lsort -integer -decreasing -index 1 [lmap {key names} $details {list $key [llength $names]}]]
puts $stream ""
puts $stream "delay: the cells' own delay at FF on the worst path through each, and at SS on the worst SS path of the"
puts $stream "endpoints (cells on none of these are counted apart); endpoints: those that the cells serve"
puts $stream [format "%-32s %-44s %7s %7s %9s %9s %9s %9s" class detail cells share "FF ns" "SS ns" "SS off" endpoints]
foreach {group entries} [list class $ordered detail $detail_rows] {
  foreach entry $entries {
    lassign $entry key count
    if {$group eq "class"} {
      set names [dict get $classes $key]
      set class $key
      set detail all
    } else {
      set names [dict get $details $key]
      lassign $key class detail
    }
    set figures [class_figures $names]
    puts $stream [format "%-32s %-44s %7d %6.1f%% %9.2f %9.2f %9d %9d" $class $detail $count \
      [expr {100.0 * $count / [llength $hold_cells]}] [expr {[dict get $figures sum] / 1000.0}] \
      [expr {[dict get $figures slow_sum] / 1000.0}] [expr {$count - [dict get $figures slow_cells]}] [dict get $figures endpoints]]
  }
  puts $stream ""
}

puts $stream "per endpoint, means at FF from the launch (a register's early clock, or the data at a port or partition pin):"
puts $stream "clock, the capture clock (late); need, the required time; data, the data's delay less the hold cells'."
puts $stream "least slack at FF and SS with the cells; short, endpoints whose slack less the cells' delay on the path is"
puts $stream "negative (an estimate of slack without them); spare, cells on endpoints short at neither corner"
puts $stream [format "%-32s %-44s %9s %8s %8s %8s %8s %8s %8s %8s %7s" class detail endpoints "clock" "need" "data" \
  "FF ps" "SS ps" "FF short" "SS short" spare]
foreach {group entries} [list class $ordered detail $detail_rows] {
  foreach entry $entries {
    lassign $entry key count
    if {$group eq "class"} {
      set names [dict get $classes $key]
      set class $key
      set detail all
    } else {
      set names [dict get $details $key]
      lassign $key class detail
    }
    set figures [class_figures $names]
    puts $stream [format "%-32s %-44s %9d %8s %8s %8s %8s %8s %8d %8d %7d" $class $detail [dict get $figures endpoints] \
      [mean [dict get $figures clock]] [mean [dict get $figures need]] [mean [dict get $figures data]] \
      [least [dict get $figures fast]] [least [dict get $figures slow]] [dict get $figures fast_short] \
      [dict get $figures slow_short] [dict get $figures spare]]
  }
  puts $stream ""
}
close $stream

set stream [open $out/hold_cells.csv w]
puts $stream "cell,master,class,detail,startpoint,endpoint,slack_ps,delay_ps"
foreach row $rows {
  puts $stream [join [lmap field $row {expr {[string match {*[, ]*} $field] ? "\"$field\"" : $field}}] ,]
}
close $stream

# Representative paths
# For each class, the path with the least slack at FF and the one with the most hold delay, clocks expanded,
# at FF and then at SS through the same hold cell.
set stream [open $out/hold_paths.rpt w]
puts $stream "hold paths at FF and SS of $level in $database ($parasitics)"
close $stream
foreach entry $ordered {
  set class [lindex $entry 0]
  if {$class eq "no timed hold path"} {
    continue
  }
  set tightest ""
  set heaviest ""
  foreach name [dict get $classes $class] {
    set index [dict get $path_of $name]
    lassign [path_figures [dict get $path_info $index]] launch capture need data delay slack
    if {$tightest eq "" || $slack < [lindex $tightest 1]} {
      set tightest [list $index $slack]
    }
    if {$heaviest eq "" || $delay > [lindex $heaviest 1]} {
      set heaviest [list $index $delay]
    }
  }
  foreach {label pick} [list "least slack" $tightest "most hold delay" $heaviest] {
    set info [dict get $path_info [lindex $pick 0]]
    set stream [open $out/hold_paths.rpt a]
    puts $stream "\n==== $class, $label: [dict get $info start_name] to [dict get $info end_name]"
    close $stream
    set cell [lindex [dict keys [dict get $info cells]] 0]
    foreach corner {fast slow} {
      report_checks -path_delay min -scenes $corner -through [sta::find_pin $cell/A] -to [dict get $info end] \
        -format full_clock_expanded -fields {cap slew} -digits 1 >> $out/hold_paths.rpt
    }
  }
}
puts "hold cells: [llength $hold_cells] in $database, report in $out/hold_cells.rpt"

# Without the hold cells
# HOLD_STRIP=1 takes every hold cell out of this session, the database on disk left as it is, and times the
# endpoints that they served again at both corners, on placement estimates as the repair saw them.
if {![info exists ::env(HOLD_STRIP)] || !$::env(HOLD_STRIP)} {
  exit
}
if {$spef ne ""} {
  error "HOLD_STRIP needs placement estimates, since the SPEF has no parasitics for the merged nets"
}

set served [dict create]
foreach name $hold_cells {
  set index [dict get $path_of $name]
  if {$index eq ""} {
    continue
  }
  set end_name [dict get $path_info $index end_name]
  lassign [classify [dict get $path_info $index start_name] [dict get $path_info $index start] $end_name] class
  dict set served $end_name class $class
  dict set served $end_name pin [dict get $path_info $index end]
  dict lappend served $end_name cells $name
}

# The resizer keeps buffers next to ports. Those are taken out by hand: the net without a port joins the
# other one.
proc take_out {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} {
    error "$name joins two ports"
  }
  if {[llength [$output getBTerms]]} {
    set keep $output
    set gone $input
  } else {
    set keep $input
    set gone $output
  }
  odb::dbInst_destroy $inst
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbNet_destroy $gone
}

set count [llength [$block getInsts]]
remove_buffers {*}$hold_cells
set by_hand 0
foreach name $hold_cells {
  if {[$block findInst $name] ne "NULL"} {
    take_out $block $name
    incr by_hand
  }
}
set removed [expr {$count - [llength [$block getInsts]]}]
if {$removed != [llength $hold_cells]} {
  error "[llength $hold_cells] hold cells, but $removed instances went"
}
estimate_parasitics -placement

set slacks [dict create]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -to [dict values [dict map {name entry} $served {dict get $entry pin}]] \
                  -group_path_count [expr {2 * [dict size $served]}] -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
  }
}

set stream [open $out/hold_cells.rpt a]
puts $stream ""
puts $stream "without the hold cells ($removed removed in the session, $by_hand of them by hand next to ports), endpoints that they served, hold slack in ps"
puts $stream [format "%-32s %9s %9s %9s %9s %9s %9s %9s %12s" class endpoints "FF < 0" "FF < $hold_margin" "FF worst" \
  "SS < 0" "SS < $hold_margin" "SS worst" "cells, >= 0"]
set figures [dict create]
dict for {end_name entry} $served {
  set class [dict get $entry class]
  dict incr figures "$class endpoints"
  foreach corner {fast slow} {
    if {![dict exists $slacks $end_name $corner]} {
      error "$end_name has no hold path at $corner without the hold cells"
    }
    set slack [dict get $slacks $end_name $corner]
    if {$slack < 0} {
      dict incr figures "$class $corner negative"
    }
    if {$slack < $hold_margin} {
      dict incr figures "$class $corner margin"
    }
    if {![dict exists $figures "$class $corner worst"] || $slack < [dict get $figures "$class $corner worst"]} {
      dict set figures "$class $corner worst" $slack
    }
  }
  if {[dict get $slacks $end_name fast] >= 0 && [dict get $slacks $end_name slow] >= 0} {
    dict incr figures "$class met" [llength [dict get $entry cells]]
  }
}
foreach entry $ordered {
  set class [lindex $entry 0]
  if {![dict exists $figures "$class endpoints"]} {
    continue
  }
  set row [list $class [dict get $figures "$class endpoints"]]
  foreach corner {fast slow} {
    foreach key {negative margin} {
      lappend row [expr {[dict exists $figures "$class $corner $key"] ? [dict get $figures "$class $corner $key"] : 0}]
    }
    lappend row [format %.1f [dict get $figures "$class $corner worst"]]
  }
  lappend row [expr {[dict exists $figures "$class met"] ? [dict get $figures "$class met"] : 0}]
  puts $stream [format "%-32s %9d %9d %9d %9s %9d %9d %9s %12d" {*}$row]
}
puts $stream "cells, >= 0: hold cells on endpoints that meet hold at both corners without them (the margin alone asked for these)"
close $stream

set stream [open $out/hold_stripped.csv w]
puts $stream "endpoint,class,cells,slack_ff_ps,slack_ss_ps"
dict for {end_name entry} $served {
  puts $stream [format "\"%s\",\"%s\",%d,%.1f,%.1f" $end_name [dict get $entry class] [llength [dict get $entry cells]] \
    [dict get $slacks $end_name fast] [dict get $slacks $end_name slow]]
}
close $stream
puts "hold cells taken out in the session: $removed, figures appended to $out/hold_cells.rpt"
