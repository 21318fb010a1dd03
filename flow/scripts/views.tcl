# Views of a hardened level for the level above: its abstract LEF, or its timing model at one corner

set level $::env(LEVEL)
set build $::env(BUILD)
set view $::env(VIEW)
set source_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/4_place.odb"}]
source $::env(PLATFORM)/platform.tcl
file mkdir $build/views

read_db $source_db

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  exit
}

# One corner per session: with both loaded, write_timing_model gives every view the slow clock-to-output.
# That is why this session reads its own Liberty and RC instead of the shared set-up.
if {$view ni {slow fast typical}} {
  error "VIEW must be lef, slow, fast or typical, not $view"
}
foreach lib [set libs_$view] {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# With a clock tree in the database, the model carries its insertion delay.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]

# Parasitics come ahead of the SDC, whose port budgets follow the clock arrivals that they give.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The SDC leaves out its driving cell here, which would otherwise be counted into every arc of the model.
set ::env(WRITE_VIEWS) 1
read_sdc constraints/$level.func.sdc
write_timing_model -library_name ${level}_$view -cell_name $level $build/views/${level}_$view.lib

# input transition limit
# The partition is signed off with a BUFx2 driving every input, so the view limits every input pin to the
# slowest edge that this driver gives at any input of the partition at the view's corner (scan_en, which
# loads it most). A slower edge from the top would reach the input cells with more delay and transition
# than the partition's sign-off judged, and the model's checks, which are scalar, would not show it.
unset ::env(WRITE_VIEWS)
read_sdc constraints/$level.func.sdc
set inputs {}
set limit 0
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs [get_full_name $port]
    set slew [get_property [sta::find_pin [get_full_name $port]] slew_max]
    if {$slew > $limit} {
      set limit $slew
      set slowest [get_full_name $port]
    }
  }
}
set limit [expr {ceil($limit * 100.0) / 100.0}]

set path $build/views/${level}_$view.lib
set stream [open $path]
set lines [split [read $stream] \n]
close $stream
set patched {}
set pin ""
set count 0
foreach line $lines {
  lappend patched $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $inputs} {
    lappend patched "${indent}max_transition : [format %.2f $limit];"
    incr count
  }
}
if {$count != [llength $inputs]} {
  error "max_transition given to $count input pins of [llength $inputs]"
}
set stream [open $path w]
puts -nonewline $stream [join $patched \n]
close $stream
puts "max_transition [format %.2f $limit] ps on $count input pins, from $slowest"
