# Flat timing of the whole die in OpenSTA: the top's netlist with every partition's netlist in place of
# its timing model, in one mode at one corner. Parasitics are read where SPEF files are given; without
# them the report says so, and its figures are those of ideal wires.

set platform $::env(PLATFORM)
source $platform/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3 u_channel4 u_channel5}

# One corner a session, as sign-off times it. With both loaded, a clock's latency mixes them.
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
foreach lib [set libs_$corner] {
  read_liberty $lib
}

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design echo_tracker

set parasitics "none, ideal wires"
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef [string map [list %corner% $corner] $::env(TOP_SPEF)]
  foreach partition $partitions {
    read_spef -path $partition [string map [list %corner% $corner] $::env(PARTITION_SPEF)]
  }
  set parasitics "extracted"
}

# sign-off's view of the test controls, and the partition's SRAM derate, which the top's SDC does not carry
# With the tree built, the SDC counts the port budgets from the register nearest the mean clock arrival, as
# sign-off does after the tree. Here that mean is taken over every register of the die, so the report
# gives the top's and the partitions' mean arrivals beside it.
set ::env(SIGNOFF_MODE) 1
if {$propagated} {
  set ::clock_tree_built 1
}

# Port budgets as sign-off counts them at the top
# Sign-off times the top with the partitions as macros, whose registers the SDC's at_mean_arrival leaves out,
# so the port budgets count from the top register nearest the mean arrival of the top's own registers. In
# this session the partitions' registers are registers too, and the same SDC would count the budgets from
# the die's mean instead: 78 ps later at SS on top-eco-4, which moves the port contract itself. The reference
# inputs then read -40.8 ps here where sign-off reads +37.1 ps, and the top's port registers lie 78 ps from
# that mean, where sign-off's clocks check allows them 30. The partitions' registers are therefore left out of
# the mean and of the choice of the reference register, as at sign-off, each time the SDC loads sign-off's
# helper. FLAT_DIE_MEAN=1 counts them, for comparison.
set die_mean [expr {[info exists ::env(FLAT_DIE_MEAN)] && $::env(FLAT_DIE_MEAN)}]
proc top_registers_only {command code result op} {
  if {![string match */signoff/sdc.tcl [lindex $command end]]} {
    return
  }
  if {[info commands ::clock_arrival::latencies_die] ne ""} {
    rename ::clock_arrival::latencies_die {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_die
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [latencies_die $skip] {
      dict for {pin corners} $pins {
        if {![regexp {^u_channel[0-9]/} [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
if {!$die_mean} {
  trace add execution source leave top_registers_only
}
read_sdc constraints/echo_tracker.$mode.sdc
if {!$die_mean} {
  trace remove execution source leave top_registers_only
}
# the reference registers that the SDC's budgets count from
set references {}
if {$propagated} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set label [join [lrange [split $key ,] 1 end] ,]
    if {!$die_mean && [regexp {^u_channel[0-9]/} $label]} {
      error "the port budgets count from $label, a partition's register"
    }
    lappend references "[lindex [split $key ,] 0] $label"
  }
  if {![llength $references]} {
    error "the SDC chose no reference register for its port budgets"
  }
}
# In shift mode the SDC holds scan_en and test_mode at 1, which holds the clock gates' test enables at 1,
# and OpenSTA then passes no rising edge through a gate: the registers behind it would go untimed (45,990
# of the die's core_clk registers on top-eco-1). Both are left free here instead, so the gates pass the
# clock, and the functional and the shift paths are both timed at the shift period. FLAT_HOLD_TEST_MODE=1
# keeps the SDC's values, for the check below to be seen to fail.
if {$mode eq "shift" && !([info exists ::env(FLAT_HOLD_TEST_MODE)] && $::env(FLAT_HOLD_TEST_MODE))} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
if {$propagated} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# annotation
# Every driven net must carry parasitics once SPEF is read, or the figures would mix wires and ideal nets.
set annotation "not checked"
if {$parasitics eq "extracted"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text] || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
    error "cannot read report_parasitic_annotation: $text"
  }

  # Drivers whose net has no load, such as the clock tree's dummy loads, need no parasitics.
  set missing {}
  set unloaded 0
  suppress_msg 101
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL"} {
      error "cannot find the driver $name of report_parasitic_annotation"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
      continue
    }
    lappend missing $name
  }
  unsuppress_msg 101
  set unannotated [llength $missing]
  set annotation "$unannotated unannotated drivers of loaded nets ($unloaded without loads left out)"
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
puts $stream "flat timing of echo_tracker, mode $mode, corner $corner, parasitics $parasitics, $clocks clocks"
if {$propagated} {
  puts $stream "port budgets from the mean clock arrival at [expr {$die_mean ? {every register of the die} : {the top's registers, as at sign-off}}]:"
  foreach reference $references {
    puts $stream "  reference register of [lindex $reference 0]: [lindex $reference 1]"
  }
}
puts $stream [format "%-28s %10s %10s" paths "setup ps" "hold ps"]
set failing {}
if {$parasitics eq "extracted" && $unannotated > 0} {
  lappend failing "$annotation"
}
# find_timing_paths returns the worst path of each path group, in the groups' order: the least slack of
# them all is the row's. Taking the first alone gave the max-delay group's ring_rst_n path (+89.1 ps on
# top-eco-3) where a scan input into a partition missed by 121.7 ps.
proc least_slack {paths} {
  set least INF
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack > 1e30} {
      continue
    }
    if {$least eq "INF" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}
set rows [list [list all [worst_slack -max] [worst_slack -min]]]
foreach {name pins} [list "top to partition pins" $inputs "partition pins to top" $outputs] {
  set setup [least_slack [find_timing_paths -path_delay max -through $pins]]
  set hold [least_slack [find_timing_paths -path_delay min -through $pins]]
  lappend rows [list $name $setup $hold]
}
foreach row $rows {
  lassign $row name setup hold
  puts $stream [format "%-28s %10s %10s" $name [slack_ps $setup] [slack_ps $hold]]
  foreach {kind value} [list setup $setup hold $hold] {
    if {[slack_ps $value] ne "none" && $value < 0} {
      lappend failing "$kind $name [slack_ps $value] ps"
    }
  }
}
puts $stream "parasitics: $annotation"

# clock balance
# Mean clock arrival at the top's own registers and at the partitions', late and early.
if {$propagated} {
  foreach clock {core_clk ring_clk} {
    set sums [dict create top {0 0 0} partitions {0 0 0}]
    set unclocked 0
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
      set side [expr {[regexp {^u_channel[0-9]/} [get_full_name $pin]] ? "partitions" : "top"}]
      set late_arrival [get_property $pin arrival_max_rise]
      set early_arrival [get_property $pin arrival_min_rise]
      if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival] ||
          abs($late_arrival) > 1e9 || abs($early_arrival) > 1e9} {
        incr unclocked
        continue
      }
      lassign [dict get $sums $side] count late early
      dict set sums $side [list [incr count] [expr {$late + $late_arrival}] [expr {$early + $early_arrival}]]
    }
    if {$unclocked > 0} {
      puts $stream "$clock: $unclocked registers without a rising clock arrival"
      lappend failing "$unclocked $clock registers without a clock arrival"
    }
    dict for {side sum} $sums {
      lassign $sum count late early
      if {$count == 0} {
        error "no $clock register found at the $side"
      }
      puts $stream [format "%-8s clock arrival at the %-10s %6d registers  late %7.1f ps  early %7.1f ps" \
        $clock $side $count [expr {$late / $count}] [expr {$early / $count}]]
    }
  }
}
puts $stream [expr {[llength $failing] ? "FAIL [join $failing {, }]" : "PASS"}]
if {$parasitics eq "extracted" && $unannotated > 0} {
  puts $stream "first drivers without parasitics:"
  foreach name [lrange $missing 0 19] {
    puts $stream "  $name"
  }
}
close $stream

report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -through $inputs -digits 1 >> $report
report_checks -path_delay min -through $outputs -digits 1 >> $report
report_checks -path_delay min -through $inputs -format full_clock_expanded -digits 1 >> $report

if {[llength $failing]} {
  puts "flat timing, mode $mode, corner $corner: FAIL [join $failing {, }]"
  exit 1
}
puts "flat timing, mode $mode, corner $corner: PASS"
