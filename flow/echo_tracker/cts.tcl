# Clock trees of the top, then setup and hold repair against the propagated clocks

source flow/scripts/common.tcl
set build $::env(BUILD)
source flow/echo_tracker/settings.tcl

read_db $build/4_place.odb
design_settings

# global-route estimates with the extracted wire capacitance of the long layers, as in the routing stage
foreach {layer resistance capacitance} $extracted_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

read_sdc constraints/echo_tracker.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions' core_clk pins off the tree
# The tree builder would put the partitions on a macro tree of its own, balanced only roughly against the
# registers. Their core_clk pins are taken off here and fed by the trunk below. The ring_clk pins stay on
# the tree builder's ring tree, because at a period of 20 ns the ring allows its rough balance.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
    [$inst findITerm core_clk] disconnect
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# The clock nets' repair takes any buffer, so LVT ones are barred while the trees are built.
set_dont_use [get_lib_cells */BUF*_L]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -repair_clock_nets
unset_dont_use [get_lib_cells */BUF*_L]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Arrivals are measured on a legal placement with global routes, which each edit below restores. The tree
# builder leaves some buffers over a partition, and legalizing moved one by 93 um. The routes detour
# around the partitions: the south strip's valid bits, on time by placement estimates, were 455 ps late.
proc begin_edit {} {
  global_route -start_incremental
}
proc end_edit {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}
detailed_placement

# The global router is told to weigh wire resistance. Left alone it took the long runs through the strips
# and channels on M2 and M3, at 46 ohm/um against 12 on M6 and M7, and a global route of top-route-1's
# clock tree had setup at -1,102 ps at SS before repair, against -333 ps with this option.
global_route -congestion_iterations 100 -resistance_aware
estimate_parasitics -global_routing
begin_edit

# core_clk trunk along the middle channel
# Repeaters run east from the port at most trunk_spacing apart, with one at each column's clock pins. There
# a leaf buffer of its own feeds the column's two partitions, so that the delay put in front of it later
# moves that column alone.
set port_net [[$block findBTerm core_clk] getNet]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set columns [dict create]
foreach inst $partitions {
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  dict lappend columns [format %.3f [expr {$x / double($dbu)}]] $inst
}
set column_xs [lsort -real [dict keys $columns]]
lassign [dict get $columns [lindex $column_xs 0]] first second
set channel_y [expr {(min([[$first getBBox] yMax], [[$second getBBox] yMax]) + \
                      max([[$first getBBox] yMin], [[$second getBBox] yMin])) / 2.0 / $dbu}]

set stops {}
set previous_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.0}]
lappend stops [list $previous_x {}]
foreach column_x $column_xs {
  set repeaters [expr {int(ceil(($column_x - $previous_x) / $trunk_spacing)) - 1}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    lappend stops [list [expr {$previous_x + ($column_x - $previous_x) * $step / ($repeaters + 1)}] {}]
  }
  lappend stops [list $column_x [dict get $columns $column_x]]
  set previous_x $column_x
}

set driver_net $port_net
set leaves [dict create]
set index 0
foreach stop $stops {
  lassign $stop x loads
  set buffer [place_buffer $trunk_master core_clk_trunk_$index [expr {$x + 1.0}] [expr {$channel_y - 0.135}]]
  set net [odb::dbNet_create $block core_clk_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  if {[llength $loads]} {
    set leaf [place_buffer $trunk_master core_clk_column_$index [expr {$x + 1.0}] [expr {$channel_y + 0.135}]]
    set leaf_net [odb::dbNet_create $block core_clk_column_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $loads {
      [$inst findITerm core_clk] connect $leaf_net
    }
    dict set leaves [lindex $loads 0] [$leaf findITerm A]
  }
  set driver_net $net
  incr index
}
end_edit
puts "core_clk trunk: [llength $stops] repeaters at y [format %.3f $channel_y] um"

# Line-up with the views
# A view carries its partition's insertion delay as the maximum clock tree path of its clock pin. The
# partition's port registers are clocked close to it, since its own tree is balanced to their mean.
proc partition_latency {corner clock} {
  set stream [open $::partition_views/echo_channel_$corner.lib]
  set text [read $stream]
  close $stream
  if {![regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}" $text -> body] ||
      ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body -> value]} {
    error "no clock tree path of $clock in the $corner view"
  }
  return $value
}

proc pin_arrival {pin clock corner} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival $clock $corner] * 1e12}]
}

# Worst hold slack at a column's partition boundary, at either corner, in ps: of the paths from the
# partitions' bin and record outputs, and of the paths into their bin inputs. The setup slack of the
# outputs at the slow corner comes third.
proc boundary_slacks {insts} {
  set outputs {}
  set inputs {}
  foreach inst $insts {
    set name [$inst getName]
    lappend outputs {*}[get_pins $name/out_*] {*}[get_pins $name/stat_*]
    lappend inputs {*}[get_pins $name/rx_*] {*}[get_pins $name/ref_*]
  }
  set output_hold 1e9
  set input_hold 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -through $outputs] {
      set output_hold [expr {min($output_hold, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $inputs] {
      set input_hold [expr {min($input_hold, [get_property $path slack])}]
    }
  }
  set output_setup 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -through $outputs] {
    set output_setup [expr {min($output_setup, [get_property $path slack])}]
  }
  if {max($output_hold, $input_hold, $output_setup) >= 1e9} {
    error "no timed path at the boundary of [lmap inst $insts {$inst getName}]"
  }
  return [list $output_hold $input_hold $output_setup]
}

# A buffer in front of the given clock loads, which leave their net for the buffer's own.
proc insert_delay {loads master name} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x [expr {$load_x / [llength $loads]}]
    incr y [expr {$load_y / [llength $loads]}]
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# Clock leaf split
# The tree builder gives the few ungated registers (valid bits, symbol starts, the reset register) leaves
# that reach across strips and channels, and their clock edges took up to 216 ps at SS in top-route-1.
# Each group of slow clock pins gets a buffer of its own beside it, fed from the old leaf, before the port
# line-up below measures any arrival. Feeding it from the net above instead made the south strip's valid
# bits 425 ps late, because that net is a chain of long-wire repeaters.
set slow_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock] || [get_property $pin slew_max] <= $clock_slew_limit} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend slow_pins [[$iterm getNet] getName] [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set splits 0
begin_edit
dict for {net_name entries} $slow_pins {
  while {[llength $entries]} {
    lassign [lindex $entries 0] iterm first_x first_y
    set group {}
    set rest {}
    foreach entry $entries {
      lassign $entry iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $clock_leaf_reach} {
        lappend group $iterm
      } else {
        lappend rest $entry
      }
    }
    set entries $rest
    insert_delay $group $leaf_master clock_leaf_$splits
    incr splits
  }
}
end_edit
puts "clock leaves: [dict size $slow_pins] split into $splits local buffers"

# Port registers near the mean
# Sign-off holds the registers on port paths within 5% of the period of the mean arrival, and the tree
# builder leaves some far off: the ungated valid bits, whose tree it pads as a whole, and stages at the far
# ends of long branches. While such a register is late by more than half that, the clock gate or leaf
# buffer above it moves to an earlier net nearby, and while it is early, it gets a delay buffer in front.
proc port_clock_pins {clock} {
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ring_clk scan_en test_mode}} {
      lappend ports $port
    }
  }
  set pins [dict create]
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    dict set pins [get_full_name [$pin instance]]/CLK 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set pins [get_full_name [$pin instance]]/CLK 1
  }

  # The record edge registers are lined up too, since they feed the statistics registers in the east strip
  # over the die's longest register paths. In top-route-3 channel 1's were clocked 175 ps after those
  # statistics registers at SS.
  foreach inst $::partitions {
    foreach pin [get_fanout -from [get_pins [$inst getName]/stat_*] -endpoints_only -flat] {
      dict set pins [get_full_name [$pin instance]]/CLK 1
    }
  }
  lassign [::clock_arrival::measure $clock] name latencies
  set found {}
  dict for {pin corners} $latencies {
    if {[dict exists $pins [get_full_name $pin]]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

# The clock input that moves for a register is its clock gate's where it is gated, and else that of the
# buffer driving it, so that a leaf's registers move together. A split leaf's buffer moves on its own,
# since it sits beside its registers, away from the long leaf that feeds it.
proc clock_handle {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set leaf [[$iterm getNet] getFirstOutput]
  if {$leaf eq "NULL"} {
    return $iterm
  }
  set driver $leaf
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {[$inst findITerm A] eq "NULL"} {
      break
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  if {[[$leaf getInst] findITerm A] eq "NULL"} {
    return $iterm
  }
  return [[$leaf getInst] findITerm A]
}

# A tree buffer left without loads goes, and so on up the tree.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set delay_master [[ord::get_db] findMaster $delay_buffer]
proc driver_arrival {net clock} {
  set driver [$net getFirstOutput]
  return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock slow]
}

proc distance {inst other} {
  set box [$inst getBBox]
  set other_box [$other getBBox]
  return [expr {(abs([$box xMin] - [$other_box xMin]) + abs([$box yMin] - [$other_box yMin])) /
                double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nets that a late clock input can move to: the net above its own, and the inputs of nearby clock gates,
# each only from a driver within reach, since a long branch is late itself.
proc earlier_nets {handle clock reach} {
  set inst [$handle getInst]
  set net [$handle getNet]
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] ne "NULL" && [distance $inst [[$upper getFirstOutput] getInst]] <= $reach} {
      lappend found $upper
    }
  }
  foreach gate [[ord::get_db_block] getInsts] {
    if {$gate eq $inst || ![string match ICG* [[$gate getMaster] getName]] || [distance $inst $gate] > $reach} {
      continue
    }
    set input [[$gate findITerm CLK] getNet]
    set input_driver [$input getFirstOutput]
    if {$input ne $net && $input_driver ne "NULL" && [string match BUF* [[[$input_driver getInst] getMaster] getName]] &&
        [distance $inst [$input_driver getInst]] <= $reach} {
      lappend found $input
    }
  }
  return [lsort -unique $found]
}

# Nets that an ungated register can take a leaf of its own from: outputs of tree buffers within reach of it
# with no clock gate above them. The trunk and the columns' leaves are left out, because the partition
# line-up below delays them.
proc ungated {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc leaf_nets {inst reach} {
  set found {}
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$buffer getMaster] getName]] || [string match core_clk_trunk_* [$buffer getName]] ||
        [string match core_clk_column_* [$buffer getName]] || [distance $inst $buffer] > $reach} {
      continue
    }
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net]} {
      continue
    }
    set feeds_partition 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set feeds_partition 1
      }
    }
    if {!$feeds_partition} {
      lappend found $net
    }
  }
  return $found
}

# Each round moves every clock input that holds a register out of line, once. An ungated register whose
# clock input finds no earlier net gets a leaf buffer of its own, fed from an earlier tree net near the
# register. In top-route-3 the input edge stages' valid registers were stuck 61 to 80 ps late, because
# their leaves of the ungated registers' tree had no earlier net within reach.
set moves 0
foreach clock {core_clk ring_clk} {
  set port_pins [port_clock_pins $clock]
  set tolerance [expr {[get_property [get_clocks $clock] period] * $port_tolerance_pct / 100.0}]
  set stuck {}
  for {set round 0} {$round < 12} {incr round} {
    set mean [mean_clock_arrival $clock slow]
    set offsets [dict create]
    set handles [dict create]
    foreach pin $port_pins {
      set offset [expr {[pin_arrival [get_pins $pin] $clock slow] - $mean}]
      dict set offsets $pin $offset
      if {abs($offset) > $tolerance && $pin ni $stuck} {
        set handle [clock_handle $pin]
        if {![dict exists $handles $handle] || abs($offset) > abs([lindex [dict get $handles $handle] 0])} {
          dict set handles $handle [list $offset $pin]
        }
      }
    }
    if {![dict size $handles]} {
      break
    }
    set edits {}
    dict for {handle entry} $handles {
      lassign $entry offset pin
      if {$offset < 0} {
        lappend edits [list delay $handle]
        continue
      }
      set net [$handle getNet]
      set current [driver_arrival $net $clock]
      set best NULL
      foreach candidate [earlier_nets $handle $clock $clock_reach] {
        if {[catch {driver_arrival $candidate $clock} arrival]} {
          continue
        }
        set predicted [expr {$offset - ($current - $arrival)}]
        if {$predicted < $offset && ($best eq "NULL" || abs($predicted) < abs($best_offset))} {
          set best $candidate
          set best_offset $predicted
        }
      }
      if {$best ne "NULL"} {
        lappend edits [list move $handle $best]
        continue
      }
      set register [sta::sta_to_db_pin [get_pins $pin]]
      if {[string match ICG* [[[$handle getInst] getMaster] getName]] || $register eq $handle} {
        lappend stuck $pin
        continue
      }
      set current [driver_arrival [$register getNet] $clock]
      foreach candidate [leaf_nets [$register getInst] $port_leaf_reach] {
        if {[catch {driver_arrival $candidate $clock} arrival]} {
          continue
        }
        set predicted [expr {$offset - ($current - $arrival)}]
        if {$predicted < $offset && $predicted > -$port_leaf_early &&
            ($best eq "NULL" || abs($predicted) < abs($best_offset))} {
          set best $candidate
          set best_offset $predicted
        }
      }
      if {$best eq "NULL"} {
        lappend stuck $pin
      } else {
        lappend edits [list leaf $register $best]
      }
    }
    begin_edit
    foreach edit $edits {
      lassign $edit kind handle target
      if {$kind eq "delay"} {
        insert_delay [list $handle] $delay_master ${clock}_port_delay_$moves
      } elseif {$kind eq "leaf"} {
        set net [$handle getNet]
        insert_delay [list $handle] $leaf_master ${clock}_port_leaf_$moves
        set input [[$block findInst ${clock}_port_leaf_$moves] findITerm A]
        $input disconnect
        $input connect $target
        prune $net
      } else {
        set net [$handle getNet]
        $handle disconnect
        $handle connect $target
        prune $net
      }
      incr moves
    }
    end_edit
  }
  foreach pin $stuck {
    puts [format "  %s stuck at %+.1f ps" $pin [dict get $offsets $pin]]
  }
  set offsets [dict values $offsets]
  puts [format "%s: %d port registers from %+.1f to %+.1f ps of the mean after %d rounds, %d stuck" $clock \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $round [llength $stuck]]
}
puts "port registers: $moves clock inputs moved or delayed"

# Partition boundaries
# A column's partitions are lined up, through their views, with the edge registers that they exchange bins
# and records with. Lined up with the mean of the top's registers at SS, as in top-route-2, the paths out
# of the partitions still missed hold by 173 ps at SS and 90 ps at FF on global routes, because the middle
# channel's gated edge registers are clocked well after the mean, while the paths into them had slack to
# spare. Delay goes in front of a column until both sides have the same worst hold slack at either corner,
# within the tolerance, as long as setup at its outputs keeps setup_guard. The register tree's root is
# delayed instead while some column's inputs are the worse side.
set register_root NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match core_clk_trunk_* [[$iterm getInst] getName]]} {
    set register_root $iterm
  }
}
if {$register_root eq "NULL"} {
  error "no register tree on core_clk"
}
set inserted 0
for {set round 0} {$round < 40} {incr round} {
  set gaps {}
  set room {}
  set figures {}
  dict for {x insts} $columns {
    lassign [boundary_slacks $insts] output_hold input_hold output_setup
    lappend gaps [expr {($input_hold - $output_hold) / 2.0}]
    lappend room [expr {$output_setup - $setup_guard}]
    lappend figures [format "%.1f/%.1f/%.1f" $output_hold $input_hold $output_setup]
  }
  puts "round $round: column hold out/in, setup out [join $figures { }] ps"
  set worst_gap [tcl::mathfunc::min {*}$gaps]
  if {$worst_gap < -$balance_tolerance} {
    set count [expr {max(1, int(-$worst_gap / $delay_step))}]
    begin_edit
    for {set step 0} {$step < $count} {incr step} {
      insert_delay [list $register_root] $delay_master core_clk_register_delay_$inserted
      incr inserted
    }
    end_edit
    continue
  }
  set changed 0
  begin_edit
  foreach insts [dict values $columns] gap $gaps margin $room {
    set count [expr {min(int($gap / $delay_step), int($margin / $delay_step))}]
    if {$gap > $balance_tolerance && $count < 1 && $margin > $delay_step} {
      set count 1
    }
    for {set step 0} {$step < $count} {incr step} {
      insert_delay [list [dict get $leaves [lindex $insts 0]]] $delay_master core_clk_column_delay_$inserted
      incr inserted
    }
    if {$count > 0} {
      incr changed
    }
  }
  end_edit
  if {!$changed} {
    break
  }
}
puts "core_clk: $inserted delay buffers"

# The trees are fixed where they were lined up, so that the repair buffers legalized around them leave
# their arrivals alone.
set fixed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "clock trees: $fixed buffers and clock gates fixed in place"

# Port budgets now count from the registers' mean clock arrival. Repair works on placement estimates,
# because after the line-up's incremental routing the resizer stops on global-route parasitics (EST-0104)
# until the design is routed again from scratch. The routing stage repairs on its own global routes.
read_sdc constraints/echo_tracker.func.sdc
estimate_parasitics -placement

set reports $build/reports
set stream [open $reports/5_cts_timing.rpt w]
proc report_slack {stream label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-22s %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  flush $stream
}
report_slack $stream "clock tree, no repair"

# setup and hold repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_slack $stream "setup repaired"
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]
report_slack $stream "hold repaired"

# legal placement
detailed_placement
check_placement
estimate_parasitics -placement
report_slack $stream "legalized"
close $stream

write_db $build/5_cts.odb

# insertion delay and skew
report_clock_latency > $reports/5_cts_clock.rpt
report_clock_skew -setup >> $reports/5_cts_clock.rpt
report_clock_skew -hold >> $reports/5_cts_clock.rpt

# Partitions through their views, and the top's own registers, against the registers' mean arrival, on
# global-route parasitics.
set stream [open $reports/5_cts_clock.rpt a]
puts $stream "\nclock pins against the top registers' mean arrival (ps)"
puts $stream [format "%-9s %-6s %9s %9s %9s  %s" clock corner mean earliest latest "partition registers through the view"]
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set latency [partition_latency $corner $clock]
    set seen {}
    foreach inst $partitions {
      lappend seen [format "%s %+.1f" [$inst getName] \
        [expr {[pin_arrival [get_pins [$inst getName]/$clock] $clock $corner] + $latency - $mean * 1e12}]]
    }
    puts $stream [format "%-9s %-6s %9.1f %9.1f %9.1f  %s" $clock $corner [expr {$mean * 1e12}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [join $seen ", "]]
  }
}
close $stream

# worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/5_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $reports/5_cts_paths.rpt
report_design_area
