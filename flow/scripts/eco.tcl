# Timing ECO on the final database, against its extracted parasitics

source flow/scripts/common.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl
source flow/$level/eco_settings.tcl

read_db $build/6_final.odb
design_settings
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Nets that the ECO changes are estimated from placement, the rest keep their extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# The SDC follows the SPEF, because its port budgets take the reference register nearest the mean clock
# arrival as timed when it is read. Read ahead of the SPEF, it left rx_valid at -3.1 ps of hold at FF in
# p5's swap session, where sign-off found hold met. Its port loads are timed only once the SPEF is read again.
read_sdc constraints/$level.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

set reports $build/reports
set stream [open $reports/6_eco_timing.rpt w]
proc slack_summary {stream label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-22s %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  flush $stream
}
slack_summary $stream "before, extracted"

# Each instance's master and place, and each net's pins, so that what the repair touches can be found.
set block [ord::get_db_block]
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# The resizer's edits reach the global router, which must be set up first. It routes no net that has wires.
remove_fillers
global_route
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
lassign [snapshot $block] cells_before nets_before

# clock slew
# Loads that slow a leaf's clock edges move to a leaf of their own: a buffer fed from the net above the old
# leaf, so that they keep about the old arrival. These are the SRAM clock buffers, whose long branches to the
# pin channels load the leaves they hang on, and registers whose edge is slower than the limit. Both are
# decided on the extracted slews before anything changes. A leaf whose every register is slow is split by
# location instead: its registers lie too far apart for one buffer, so each group of them that fits in
# clock_cluster_span gets a buffer of its own from the net above, and the group nearest the old buffer stays.
# A leaf whose slow registers all fit in one group stays as it is, unless they are a few registers on a net
# of the tree's upper levels, whose wire runs to buffers far apart. Those move to a buffer of their own.
proc register_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr loads
    }
  }
  return $loads
}

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc split_leaf {block leaf loads master x y index} {
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clock_split_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set split [odb::dbNet_create $block clock_split_$index]
  $split setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $split
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $split
  }
  return "clock_split_buffer_$index takes [llength $loads] loads of [$leaf getName] from [$parent getName]"
}

proc location_groups {sinks span} {
  set groups {}
  foreach axis {0 1} {
    set split {}
    foreach group [expr {$groups eq {} ? [list $sinks] : $groups}] {
      set ordered {}
      foreach iterm $group {
        set box [[$iterm getInst] getBBox]
        lappend ordered [list [expr {$axis ? [$box yMin] : [$box xMin]}] $iterm]
      }
      set current {}
      set first 0
      foreach entry [lsort -integer -index 0 $ordered] {
        lassign $entry position iterm
        if {$current ne {} && $position - $first > $span} {
          lappend split $current
          set current {}
        }
        if {$current eq {}} {
          set first $position
        }
        lappend current $iterm
      }
      lappend split $current
    }
    set groups $split
  }
  return $groups
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $sinks]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $sinks]}]
  }
  return [list $x $y]
}

set sram_loads [dict create]
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    set leaf [[$inst findITerm A] getNet]
    if {[register_loads $leaf]} {
      dict lappend sram_loads [$leaf getName] [$inst findITerm A]
    }
  }
}

set slow_sinks [dict create]
set worst_slew 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$slew <= $clock_slew_limit || [[[$iterm getInst] getMaster] isBlock] || [dict exists $sram_loads [$net getName]]} {
    continue
  }
  dict lappend slow_sinks [$net getName] $iterm
  puts $stream [format "%s at %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}
puts $stream [format "worst clock slew at the slow corner before the ECO: %.1f ps" $worst_slew]

set index 0
set sram_master [[ord::get_db] findMaster $cts_root_buffer]
dict for {name loads} $sram_loads {
  set leaf [$block findNet $name]
  lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
  puts $stream [split_leaf $block $leaf $loads $sram_master $x $y $index]
  incr index
}
set leaf_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
set cluster_span [ord::microns_to_dbu $clock_cluster_span]
dict for {name sinks} $slow_sinks {
  set leaf [$block findNet $name]
  if {[llength $sinks] < [register_loads $leaf]} {
    lassign [centre $sinks] x y
    puts $stream [split_leaf $block $leaf $sinks $leaf_master $x $y $index]
    incr index
    continue
  }
  set groups [location_groups $sinks $cluster_span]
  if {[llength $groups] < 2 && 2 * [register_loads $leaf] < [clock_loads $leaf]} {
    lassign [centre $sinks] x y
    puts $stream "[split_leaf $block $leaf $sinks $leaf_master $x $y $index] (registers among buffers)"
    incr index
    continue
  }
  if {[llength $groups] < 2} {
    puts $stream "$name left as it is: every register on it is slow, within $clock_cluster_span um"
    continue
  }
  lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
  set kept 0
  set nearest {}
  foreach group $groups {
    lassign [centre $group] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set kept $group
    }
  }
  foreach group $groups {
    if {$group eq $kept} {
      continue
    }
    lassign [centre $group] x y
    puts $stream "[split_leaf $block $leaf $group $leaf_master $x $y $index] (spread leaf)"
    incr index
  }
}

# The SPEF replaces every estimate, and would leave the split buffers' new nets with no wire at all and the
# leaves that lost loads with their old wires, so that the repair below timed those clock branches early.
# Every net that the split made or changed gets a placement estimate over the SPEF, clock and signal alike,
# as in the top's ECO.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
lassign [snapshot $block] cells_split nets_split
set estimated 0
dict for {name pins} $nets_split {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      ::est::estimate_parasitic_net [get_nets $name]
      incr estimated
    }
  }
}
sta::delays_invalid
puts $stream "ECO: $estimated new or changed nets given placement estimates over the SPEF"
slack_summary $stream "clock slew repaired"

# data slew
# A few pins sat 1 ps over the slew limit at the slow corner on the extracted wires, so the repair keeps a
# small margin.
repair_design -slew_margin 3

# repair
# The resizer cannot buffer nets that keep their detailed wires, since it builds buffer trees from global
# routes, so setup is repaired by sizing, threshold swaps and pin swaps alone. Buffers stay too: without
# new ones, taking one out left its driver over the slew limit.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
# SRAM inputs
# The SRAM clock branches are routed again after the repair and came out later than their placement
# estimates, which took 28 ps of hold from the bank 3 write data at FF. Their clock pins get extra hold
# uncertainty for the repair alone. A pin's uncertainty replaces the clock's, so the SDC's 8 ps is added in.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [sta::find_pin "[$inst getName]/clk"]
  }
}
if {[llength $sram_clock_pins] > 0} {
  set_clock_uncertainty -hold [expr {8 + $sram_hold_margin}] $sram_clock_pins
}
repair_timing -hold -hold_margin $hold_margin
slack_summary $stream "repaired, estimated"
if {[llength $sram_clock_pins] > 0} {
  unset_clock_uncertainty -hold $sram_clock_pins
}

# Cells that the repair left alone are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every signal net is routed again from new global routes, and every clock net that the ECO changed.
# Routing only the nets that the repair touched stopped twice at pins without an access point (DRT-1231)
# on untouched flops beside new cells, and then left 386 markers that 64 passes did not clear. Clock nets
# keep their wires. In a run that routed them again as well, hold at FF went from +15 ps on estimates to
# -23 ps once extracted.
lassign [snapshot $block] cells_after nets_after
set changed 0
set clock_touched [dict create]
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set clock_touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set clock_touched $name 1
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" || [dict exists $clock_touched [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts $stream "ECO: $changed cells new, resized or moved, $destroyed nets routed again"
flush $stream
global_route -congestion_iterations 100 -congestion_report_file $reports/6_eco_congestion.rpt -verbose

# antennas
set antenna_violations [check_antennas -report_file $reports/6_eco_antenna_global.rpt]
for {set round 0} {$antenna_violations > 0 && $round < $antenna_iterations} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement
  set antenna_violations [check_antennas -report_file $reports/6_eco_antenna_global.rpt]
}

# detailed route
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $reports/6_eco_antenna.rpt]
for {set round 0} {$antenna_violations > 0 && $round < $antenna_iterations} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $reports/6_eco_antenna.rpt]
}
puts $stream "detailed route: [drt::detailed_route_num_drvs] DRC markers, $antenna_violations antenna violations"
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# fill
# Gaps beside LVT cells take LVT fill, so every fill cell's LVT twin joins the list.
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

# Nets named like an instance get their own name, as in the finish stage, for the SPEF reader.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# The database goes out ahead of extraction, which drops the router's patches. A database written after
# it had 22,571 M2 minimum-area violations.
write_db $build/6_eco.odb
write_def $build/6_eco.def
write_verilog -remove_cells $physical $build/6_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/6_eco_$corner.spef
  read_spef -corner $corner $build/6_eco_$corner.spef
}
slack_summary $stream "routed, extracted"
close $stream
