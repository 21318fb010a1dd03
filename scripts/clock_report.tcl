# Clock insertion delays and the port budgets' reference register of the routed top at one corner

source $::env(PLATFORM)/platform.tcl
set corner $::env(CORNER)
foreach lib [concat [set libs_$corner] $::env(LIBERTY)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set stream [open $::env(SDC)]
set sdc [read $stream]
close $stream

set out [open $::env(OUT) w]
puts $out "corner $corner, [file tail $::env(SDC)], times in ps with the SDC's derate"
puts $out [format "%-9s %-22s %6s %8s %8s %8s" clock sinks count early mean late]

proc summary {out clock label pins} {
  set early {}
  set late {}
  set middle {}
  foreach pin $pins {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2.0}]
  }
  if {![llength $pins]} {
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  puts $out [format "%-9s %-22s %6d %8.1f %8.1f %8.1f" $clock $label [llength $pins] \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

foreach clock {core_clk ring_clk} {
  set registers {}
  set blocks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    if {[regexp {^u_channel[0-9]+/} [get_full_name $pin]]} {
      lappend blocks $pin
    } else {
      lappend registers $pin
    }
  }
  summary $out $clock "top registers" $registers
  summary $out $clock "partition clock pins" $blocks

  # the register that the SDC's port budgets count from
  set key "-clock \[get_clocks {$clock}\]"
  set marker "-reference_pin \[get_pins \{"
  foreach line [split $sdc "\n"] {
    set start [string first $marker $line]
    if {[string match "set_input_delay *" $line] && [string first $key $line] >= 0 && $start >= 0} {
      set start [expr {$start + [string length $marker]}]
      set reference [string range $line $start [expr {[string first "\}" $line $start] - 1}]]
      summary $out $clock "reference register" [get_pins $reference]
      puts $out "          reference register $reference"
      break
    }
  }
}
close $out
