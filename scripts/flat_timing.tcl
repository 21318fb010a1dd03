# Flat timing of the whole die in OpenSTA: the top's netlist with every partition's netlist in place of
# its timing model, at SS and FF, in one mode. Parasitics are read where SPEF files are given; without
# them the report says so, and its figures are those of ideal wires.

set platform $::env(PLATFORM)
source $platform/platform.tcl
set mode $::env(MODE)
set report $::env(REPORT)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3 u_channel4 u_channel5}

define_corners slow fast
foreach lib $libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $libs_fast {
  read_liberty -corner fast $lib
}

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design echo_tracker

# sign-off's view of the test controls, and the partition's SRAM derate, which the top's SDC does not carry
set ::env(SIGNOFF_MODE) 1
read_sdc constraints/echo_tracker.$mode.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set parasitics "none, ideal wires"
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner [string map [list %corner% $corner] $::env(TOP_SPEF)]
    foreach partition $partitions {
      read_spef -corner $corner -path $partition [string map [list %corner% $corner] $::env(PARTITION_SPEF)]
    }
  }
  set parasitics "extracted"
}
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

proc slack_ps {value} {
  if {$value eq "INF" || $value > 1e30} {
    return "none"
  }
  return [format "%.1f" [expr {$value}]]
}

set inputs [get_pins -of_objects [get_cells $partitions] -filter "direction == input"]
set outputs [get_pins -of_objects [get_cells $partitions] -filter "direction == output"]

set stream [open $report w]
puts $stream "flat timing of echo_tracker, mode $mode, parasitics $parasitics, $clocks clocks"
puts $stream [format "%-6s %-28s %10s %10s" corner paths "setup ps" "hold ps"]
set failing {}
foreach corner {slow fast} {
  set rows [list [list all [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]]
  foreach {name pins} [list "top to partition pins" $inputs "partition pins to top" $outputs] {
    set setup [get_property [lindex [find_timing_paths -corner $corner -path_delay max -through $pins] 0] slack]
    set hold [get_property [lindex [find_timing_paths -corner $corner -path_delay min -through $pins] 0] slack]
    lappend rows [list $name $setup $hold]
  }
  foreach row $rows {
    lassign $row name setup hold
    puts $stream [format "%-6s %-28s %10s %10s" $corner $name [slack_ps $setup] [slack_ps $hold]]
    foreach {kind value} [list setup $setup hold $hold] {
      if {[slack_ps $value] ne "none" && $value < 0} {
        lappend failing "$corner $kind $name [slack_ps $value] ps"
      }
    }
  }
}
puts $stream [expr {[llength $failing] ? "FAIL [join $failing {, }]" : "PASS"}]
close $stream

report_checks -corner slow -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -corner slow -path_delay max -through $inputs -digits 1 >> $report
report_checks -corner fast -path_delay min -through $outputs -digits 1 >> $report

if {[llength $failing]} {
  puts "flat timing, mode $mode: FAIL [join $failing {, }]"
  exit 1
}
puts "flat timing, mode $mode: PASS"
