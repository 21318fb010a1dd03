# Port timing of one level at one corner, for its hand-off views and their check

set out [open $::env(OUT) w]
set load [expr {[info exists ::env(LOAD)] ? $::env(LOAD) : 0}]
lassign $::env(DERATE) derate_early derate_late

if {[info exists ::env(PLATFORM)]} {
  source $::env(PLATFORM)/platform.tcl
  foreach lib [set libs_$::env(CORNER)] {
    read_liberty $lib
  }
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
if {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
} else {
  foreach netlist $::env(NETLIST) {
    read_verilog $netlist
  }
  link_design $::env(TOP)
}

# The load goes in ahead of the parasitics, since a load set after them is timed wrongly until the SPEF
# is read again.
set_load $load [all_outputs]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# clocks
set clocks {}
set periods {}
foreach {name period} $::env(CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
  lappend clocks $name
  dict set periods $name $period
}
set_propagated_clock [all_clocks]
set groups {}
foreach clock $clocks {
  lappend groups -group $clock
}
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}$groups
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Ports whose hold check the level's SDC removes
if {[info exists ::env(NO_HOLD)] && $::env(NO_HOLD) ne ""} {
  set_false_path -hold -from [get_ports $::env(NO_HOLD)]
}

# Insertion delay from the clock pin to the registers, through the hardened blocks' own trees, without
# derate. It is read from the latency report, the one place where OpenSTA adds a block's internal latency.
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4 -clock [get_clocks $clock]
  set report [sta::redirect_string_end]
  set edges {rise fall}
  foreach {match low high} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $report] {
    set edge [lindex $edges 0]
    set edges [lrange $edges 1 end]
    if {$edge eq ""} {
      error "more latencies of $clock than its two edges in:\n$report"
    }
    puts $out "insertion\t$clock\t$clock\tmin\t$edge\t$low"
    puts $out "insertion\t$clock\t$clock\tmax\t$edge\t$high"
  }
  if {[llength $edges]} {
    error "no latency of $clock at [join $edges { and }] in:\n$report"
  }
}

# Each port's figure at each edge, counted from the ideal clock edge at the clock pin: setup and hold
# margins at the inputs (the smallest time before and after the edge that the data may change), and the
# late and early clock-to-output at the outputs. One clock at a time, the others being asynchronous.
proc port_figures {label derate_early derate_late} {
  upvar out out clocks clocks periods periods inputs inputs outputs outputs
  set_timing_derate -early $derate_early
  set_timing_derate -late $derate_late
  foreach clock $clocks {
    set period [dict get $periods $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {abs($setup) < 1e20} {
          puts $out "$label\t[get_full_name $port]\t$clock\tsetup\t$edge\t[expr {$period - $setup}]"
        }
        if {abs($hold) < 1e20} {
          puts $out "$label\t[get_full_name $port]\t$clock\thold\t$edge\t[expr {-$hold}]"
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {abs($setup) < 1e20} {
          puts $out "$label\t[get_full_name $port]\t$clock\tlate\t$edge\t[expr {$period - $setup}]"
        }
        if {abs($hold) < 1e20} {
          puts $out "$label\t[get_full_name $port]\t$clock\tearly\t$edge\t$hold"
        }
      }
    }
  }
}

port_figures nominal 1.0 1.0
port_figures derated $derate_early $derate_late
close $out
