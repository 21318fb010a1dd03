# Fix stage, first part: partition inputs over their transition limit, on the ECO's routed database
#
# The ECO's second session routes every signal net again after its hold buffers, and the new wires move
# timing: on top-eco-6 the flow read -11.3 ps of setup at SS before that route and -32.0 ps after it.
# Sign-off then found 11 register inputs (-19.8 ps at the ref5_q[11] input register) and four scan
# outputs (-37.4 ps at scan_out[7]) short of setup at SS, and three pins over their transition limit, one
# of them a partition pin at FF. The fix stage ends on the routed wires and leaves every other wire as it
# is: this part buffers the partition pins and routes only the nets that it changes, and the second
# (fix_swap.tcl) takes setup, the reset paths and the drivers' edges by threshold swaps in place.

set fix_source 6_eco
source flow/echo_tracker/fix_procs.tcl
set stream [open $reports/6_fix_timing.rpt w]
report_slack $stream "ECO database"

# The views limit each partition input to the edge that its own sign-off's driver gives (91.8 ps at FF on
# p7's views). On top-eco-6 u_channel5/ring_rst_n read 119 ps at FF: its net runs 100 um from a long-wire
# buffer in the middle channel to the pin and on to the next buffer, and the wire's own edge is past what
# any size of driver mends. Each such pin gets a buffer of its own just outside the partition's edge.
set pin_master [[ord::get_db] findMaster $fix_pin_buffer]
set new_nets {}
set pin_buffers {}
foreach violation [slew_violations] {
  lassign $violation name limit slew
  set iterm [sta::sta_to_db_pin [find_pin_named $name]]
  if {$iterm eq "NULL" || ![[$iterm getInst] isBlock] || ![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "the partition pin $name over its transition limit is not on a signal net"
  }
  lassign [pin_outside_point $iterm] x y
  set buffer_name fix_pin_[llength $pin_buffers]
  set buffer [odb::dbInst_create $block $pin_master $buffer_name]
  $buffer setLocation [expr {round($x * $dbu - [$pin_master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${buffer_name}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lappend pin_buffers $buffer
  lappend new_nets [$net getName] [$output getName]
  puts $stream [format "fix: %s at %.1f ps (limit %.1f ps) buffered at (%.1f, %.1f)" $name $slew $limit $x $y]
}
puts $stream "fix: [llength $pin_buffers] partition pins buffered"

# Sign-off holds each port register's clock within 5% of the period of the port registers' mean arrival.
# The clock tree stage lines them up on estimates, and on top-route-7 it ran out of rounds with two input
# edge valid registers (channels 4 and 5) at +90.4 ps, each behind a port leaf buffer of its own fed from
# a leaf net 57 um away. After routing and the ECO they stood at +86.2 ps at SS, and sign-off's clocks
# check failed on them. A port register later than the clock tree stage's tolerance behind such a port
# leaf moves onto the leaf's input net, and the leaf goes, as long as the leaf's input is not then early
# by more than the tolerance. A late register without a port leaf is reported and left as it is.
proc port_registers {} {
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ring_clk scan_en test_mode}} {
      lappend ports $port
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {![$inst isBlock] && [$inst findITerm CLK] ne "NULL"} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}
proc slow_arrival {iterm clock} {
  set pin [find_pin_named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $clock]} {
    return ""
  }
  return [expr {[dict get $arrival $clock slow] * 1e12}]
}
sta::worst_slack_cmd max
set tolerance [expr {[get_property [get_clocks core_clk] period] * $port_tolerance_pct / 100.0}]
set registers {}
set total 0.0
foreach inst [port_registers] {
  set clock_pin [$inst findITerm CLK]
  set arrival [slow_arrival $clock_pin core_clk]
  if {$arrival ne ""} {
    lappend registers [list $inst $arrival]
    set total [expr {$total + $arrival}]
  }
}
if {![llength $registers]} {
  error "no core_clk port register found"
}
set mean [expr {$total / [llength $registers]}]
puts $stream [format "fix: %d core_clk port registers, mean clock arrival %.1f ps at SS, tolerance %.1f ps" \
  [llength $registers] $mean $tolerance]
set moved_leaves {}
foreach entry $registers {
  lassign $entry inst arrival
  set offset [expr {$arrival - $mean}]
  if {$offset <= $tolerance} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {![string match core_clk_port_leaf_* [$leaf getName]] || [llength [$leaf_net getITerms]] != 2} {
    puts $stream [format "fix: %s at %+.1f ps, behind no port leaf of its own, left" [$inst getName] $offset]
    continue
  }
  set input_net [[$leaf findITerm A] getNet]
  set predicted [expr {[slow_arrival [$leaf findITerm A] core_clk] - $mean}]
  if {$predicted < -$tolerance} {
    puts $stream [format "fix: %s at %+.1f ps, its leaf's input at %+.1f ps, left" [$inst getName] $offset $predicted]
    continue
  }
  lappend moved_leaves [list $inst $leaf $input_net $offset $predicted]
}
foreach move $moved_leaves {
  lassign $move inst leaf input_net offset predicted
  set leaf_name [$leaf getName]
  set leaf_net [[$leaf findITerm Y] getNet]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
  $clock_pin connect $input_net
  lappend new_nets [$input_net getName]
  puts $stream [format "fix: %s at %+.1f ps moved from %s onto %s (its input at %+.1f ps)" [$inst getName] \
    $offset $leaf_name [$input_net getName] $predicted]
}
puts $stream "fix: [llength $moved_leaves] port registers moved off their port leaves"
set new_nets [lsort -unique $new_nets]

# The new buffers are legalized with every other cell locked, the fill taken out and put back, and only
# their nets routed again. Where the router stops at a pin without an access point (DRT-1231) on a net
# that this stage did not touch, as the ECO's routes did on top-route-4 and p5, that net's wires go too
# and the route runs again.
proc last_access_error {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "detailed route stopped, and $log names no pin without an access point"
  }
  return [string map {\\ {}} [lindex $pins end]]
}
if {[llength $new_nets]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pin_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  fill_gaps
  check_placement
  global_connect
  foreach name $new_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 100 -congestion_report_file $reports/6_fix_congestion.rpt -verbose
  set routed 0
  set cleared {}
  for {set attempt 0} {$attempt < $fix_route_attempts} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/6_fix_drc.rpt -verbose 1} message]} {
      set routed 1
      break
    }
    if {![string match *DRT-1231* $message]} {
      error "detailed route stopped: $message"
    }
    set pin_name [last_access_error $build/logs/fix_route.log]
    set iterm [sta::sta_to_db_pin [find_pin_named $pin_name]]
    set net [$iterm getNet]
    if {[lsearch -exact $cleared [$net getName]] >= 0} {
      error "detailed route stopped twice at $pin_name"
    }
    lappend cleared [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $stream "fix: the route stopped at $pin_name (DRT-1231), its net [$net getName] routed again"
    global_route -congestion_iterations 100 -congestion_report_file $reports/6_fix_congestion.rpt -verbose
  }
  if {!$routed} {
    error "detailed route stopped at pins without access points $fix_route_attempts times"
  }
  set antenna_violations [check_antennas -report_file $reports/6_fix_antenna.rpt]
  for {set round 0} {$antenna_violations > 0 && $round < $antenna_iterations} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/6_fix_drc.rpt -verbose 1
    set antenna_violations [check_antennas -report_file $reports/6_fix_antenna.rpt]
  }
  set markers [drt::detailed_route_num_drvs]
  puts $stream "fix: [expr {[llength $new_nets] + [llength $cleared]}] nets routed, $markers DRC markers,\
    $antenna_violations antenna violations"
  if {$markers > 0 || $antenna_violations > 0} {
    error "the fix stage's routes leave $markers DRC markers and $antenna_violations antenna violations"
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}
close $stream

# written ahead of extraction, which drops the router's patches
write_outputs $build 6_fix_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_fix_route_$corner.spef
}
