# The fix stage's shared set-up and procedures (fix.tcl, fix_swap.tcl): the database named by fix_source
# with its extracted parasitics, timed in the ECO's view.

source flow/scripts/common.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl
source flow/$level/eco_settings.tcl
source flow/$level/eco_chains.tcl
source flow/$level/fix_settings.tcl

read_db $build/$fix_source.odb
design_settings
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# As in the ECO: estimates first (the resizer's set-up), the SDC after the SPEF, then the SPEF again, and
# the ECO's own uncertainty at the partitions' clock pins.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/${fix_source}_$corner.spef
}
read_sdc constraints/$level.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/${fix_source}_$corner.spef
}
eco_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

proc report_slack {stream label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-26s %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  flush $stream
}

proc find_pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL"} {
    error "cannot find the pin $name"
  }
  return $pin
}

# Pins over their transition limit at any corner, as {pin limit slew} in ps. Every line of the report is
# read, and one that is not understood stops the stage.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      error "cannot read this line of report_check_types: $line"
    }
    lappend found [list $name $limit $slew]
  }
  return $found
}

# Fill back in the gaps, LVT fill beside LVT cells.
proc fill_gaps {} {
  global fill_cells
  set fillers {}
  foreach cell $fill_cells {
    lappend fillers $cell
    set twin [regsub {_R$} $cell _L]
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend fillers $twin
    }
  }
  filler_placement $fillers
}

proc write_outputs {build name} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog -remove_cells $physical $build/$name.v
}
