# Hand-off views of a signed-off level: its abstract, its nominal timing model, or its SDC as read

set level $::env(LEVEL)
set view $::env(VIEW)
source $::env(PLATFORM)/platform.tcl

read_db $::env(VIEW_DB)

# Every occupied layer is obstructed in full, the power pins' M9 too. That obstruction comes out again,
# since it would cover the pins that the SoC's supply lands on, and M9 holds nothing but those pins.
if {$view eq "lef"} {
  set abstract $::env(VIEW_OUT).full
  write_abstract_lef -bloat_occupied_layers $abstract
  set stream [open $abstract]
  set text [read $stream]
  close $stream
  set pin_layer $::env(POWER_PIN_LAYER)
  set count [regsub -all "\n    LAYER $pin_layer ;\n     RECT \[^\n\]*;" $text "" text]
  if {$count != 1} {
    error "$abstract: expected one $pin_layer obstruction, found $count"
  }
  set stream [open $::env(VIEW_OUT) w]
  puts -nonewline $stream $text
  close $stream
  file delete $abstract
  exit
}

# One corner a session, since with several loaded the fast model gets the slow delays
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "CORNER must be slow, typical or fast, not $corner"
}
foreach lib [concat [set libs_$corner] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

if {$view eq "sdc"} {
  set ::env(SIGNOFF_MODE) 1
  read_sdc constraints/$level.$::env(MODE).sdc
  write_sdc -no_timestamp $::env(VIEW_OUT)
  exit
}
if {$view ne "model"} {
  error "VIEW must be lef, model or sdc, not $view"
}

# The model's SDC leaves out the driving cell and the output load. write_timing_model counts the driving
# cell into every arc, and it adds the SDC's load to every load index of the output tables (10 fF, about
# 33 ps on an output buffer at SS).
set source [open constraints/$level.func.sdc]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped != 2} {
  error "constraints/$level.func.sdc: expected one set_driving_cell and one set_load, found $dropped"
}
set model_sdc [file rootname $::env(VIEW_OUT)].sdc
set stream [open $model_sdc w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $model_sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_OUT)
