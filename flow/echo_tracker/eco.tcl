# Timing and slew ECO of the top on the final database, against its extracted parasitics

source flow/scripts/common.tcl
set build $::env(BUILD)
source flow/echo_tracker/settings.tcl
source flow/echo_tracker/eco_settings.tcl
source flow/echo_tracker/eco_chains.tcl

read_db $build/6_final.odb
design_settings
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# The SDC follows the SPEF, because its port budgets take the reference register nearest the mean clock
# arrival as timed when it is read. Its port loads are timed only once the SPEF is read again.
read_sdc constraints/echo_tracker.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

set reports $build/reports
set stream [open $reports/6_eco_timing.rpt w]
proc report_slack {stream label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-22s %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  flush $stream
}
report_slack $stream "before, extracted"
eco_constraints
puts $stream "ECO: hold from here on with $partition_hold_extra ps more uncertainty at the partitions' core clock pins"
report_slack $stream "before, extracted"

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
lassign [snapshot $block] cells_before nets_before

# Long nets lose their wires
# The detailed router took some reset and scan nets around the partitions, and their slew reached 2 ns.
# Their wires go first, so that the resizer buffers them along new global routes.
set long_net_slew 250
set long_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock] &&
        [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $long_net_slew} {
      dict set long_nets [$net getName] $net
      break
    }
  }
}
remove_fillers
dict for {name net} $long_nets {
  odb::dbWire_destroy [$net getWire]
}
puts $stream "ECO: [dict size $long_nets] nets over $long_net_slew ps of slew rerouted"

# Chains that wander are rebuilt, and nets into the partitions' pins buffered. The resizer's design repair
# leaves their new nets as they are, since it would buffer them along routes over the partitions again; its
# timing repair may size and buffer them.
set chain_nets [straighten_chains $block $chain_buffer $chain_spacing $chain_detour $chain_slack $stream]
lappend chain_nets {*}[buffer_partition_pin_nets $block $chain_buffer $chain_spacing $pin_slew_limit $stream]
lappend chain_nets {*}[buffer_long_clock_nets $block $chain_buffer $chain_spacing $eco_clock_slew_limit $stream]
if {[llength $chain_nets]} {
  set_dont_touch [get_nets $chain_nets]
}
puts $stream "ECO: [llength $chain_nets] nets in rebuilt chains"

# The resizer's edits reach the global router, which must be set up first. It routes no net that has wires,
# and it weighs resistance as in the routing stage, which also clears the option for the resizer.
global_route -resistance_aware
grt::set_resistance_aware 0
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
# The SPEF replaces every estimate, and leaves the chains' new nets with no wire at all and the nets whose
# pins changed with their old wires. On top-eco-4 a BUFx12f chain to u_channel5's scan_in[0] was timed
# with 2 fF a hop where the extracted hops have about 30, so hold into the partition looked 11.4 ps met at
# FF (under the 15 ps margin) and the repair put an HB4 delay cell at scan_in[25], where routed wires then
# gave 275 ps of hold slack and setup lost 104 ps; its flow read setup 2.8 ps met here and -53.8 ps once
# extracted. Those nets get placement estimates here.
lassign [snapshot $block] cells_changed nets_changed
set estimated 0
dict for {name pins} $nets_changed {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL"} {
      ::est::estimate_parasitic_net [get_nets $name]
      incr estimated
    }
  }
}
sta::delays_invalid
puts $stream "ECO: $estimated new or changed nets given placement estimates over the SPEF"

# repair
# Setup is repaired by sizing, threshold swaps and pin swaps alone, since the resizer builds buffer trees
# only on global routes, and the nets that keep their wires have none.
# Design repair bounds each wire's length. On top-eco-2 it left long-wire buffers about 200 um apart, which
# top-route-4's detailed routes had carried on M6 and M7; the ECO's routes put them on M2 to M4, where
# sign-off read up to 403 ps of slew at the next buffer and the chain to scan_out[22] took 415 ps over two
# such runs.
repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_slew_margin
if {[llength $chain_nets]} {
  unset_dont_touch [get_nets $chain_nets]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]
report_slack $stream "repaired, estimated"

# Cells that the repair left alone are locked while the new and resized ones are legalized. Resized clock
# buffers, which the clock tree stage fixed in place, may move too, or they overlap their neighbours.
set locked {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $cells_before $name] &&
                  [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
  if {$same && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$same && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
puts $stream "ECO: [llength $freed] resized clock cells legalized"

# Chains that the repair and the legalizer left wandering are rebuilt once more, and their new buffers
# legalized, with everything else in place.
set more_nets [straighten_chains $block $chain_buffer $chain_spacing $chain_detour $chain_slack $stream]
puts $stream "ECO: [llength $more_nets] nets in chains rebuilt after legalization"
if {[llength $more_nets]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_chain_* [$inst getName]] &&
        [lsearch -exact $chain_heads [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Wires of every net whose pins changed or moved go, so that the router draws them again.
lassign [snapshot $block] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
# Every other signal net loses its wires too. With only the touched ones taken off, the detailed router of
# the first run on top-route-4 stopped seven minutes in at a scan enable pin without an access point
# (DRT-1231), on a net that the repair had not touched; the clock nets keep theirs unless touched.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -congestion_iterations 100 -congestion_report_file $reports/6_eco_congestion.rpt -verbose \
  -resistance_aware
puts $stream "ECO: [dict size $touched] nets touched, $destroyed wires removed"

# routing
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
report_slack $stream "after, extracted"
close $stream

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/6_eco_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $reports/6_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
report_design_area
