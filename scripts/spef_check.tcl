# A level's netlist with its SPEF and its SDCs of one corner, as a timing tool reads them

source $::env(PLATFORM)/platform.tcl
foreach lib [concat [set libs_$::env(CORNER)] $::env(LIBERTY)] {
  read_liberty $lib
}
foreach netlist $::env(NETLIST) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_spef $::env(SPEF)

# Every driver whose net has a load must be annotated. The clock tree's dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set drivers 0
set missing {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+/\S+|\S+)\s*$} $line -> name] && ![string match Found* $line]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      continue
    }
    incr drivers
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend missing $name
    }
  }
}
puts "SPEF unannotated drivers $drivers, with loads [llength $missing] [lrange $missing 0 9]"

# The SDCs as read, each in turn. Only the first one's slack is meaningful, since the second adds to it.
foreach sdc $::env(SDC) {
  read_sdc $sdc
  puts "SDC read $sdc"
  if {$sdc eq [lindex $::env(SDC) 0]} {
    puts "SDC slack [file tail $sdc] setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
  }
}
