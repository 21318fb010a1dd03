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
        -buffer_name ${net_name}_buffer${level}_$buffers -net_name ${net_name}_net${level}_$buffers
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

source flow/scripts/place_report.tcl
