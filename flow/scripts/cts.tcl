# Clock tree, then setup and hold repair against the propagated clocks

source flow/scripts/common.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl

read_db $build/4_place.odb
design_settings
read_sdc constraints/$level.func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {*/SDF*_L */ICG*_L}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the flops that
# they exchange data with. Their clock pins are taken off here and joined to the register tree below.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend sram_clocks [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Ungated registers against the gated ones
# The tree builder pads the ungated registers' branch with delay buffers to meet the clock gates' branches,
# and it overshoots, which leaves the output registers late against the mean that the port budgets count
# from. Buffers of that chain go, one at a time, while the ungated registers arrive later than the mean by
# more than half a buffer's delay.
proc ungated_registers {clock_net existing} {
  set found {}
  set pending [list $clock_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $existing [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Tree buffers with a single load on both sides, on the way from an ungated register up to the port.
proc delay_chain {register existing} {
  set chain {}
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $chain
    }
    set inst [$driver getInst]
    if {[dict exists $existing [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      return $chain
    }
    set input [[$inst findITerm A] getNet]
    if {[load_count $net] == 1 && [load_count $input] == 1} {
      lappend chain $inst
    }
    set net $input
  }
}

proc ungated_lateness {clock registers} {
  set mean [mean_clock_arrival $clock slow]
  sta::worst_slack_cmd max
  set total 0.0
  foreach inst $registers {
    set pin [get_pins [$inst getName]/CLK]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]}]
  }
  return [expr {$total / [llength $registers] * 1e12 - $mean}]
}

foreach clock {core_clk ring_clk} {
  set clock_net [[$block findBTerm $clock] getNet]
  set registers [ungated_registers $clock_net $existing]
  if {![llength $registers]} {
    continue
  }
  estimate_parasitics -placement
  set late [ungated_lateness $clock $registers]
  foreach buffer [delay_chain [lindex $registers 0] $existing] {
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
                     [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$late < $delay / 2} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts [format "%s: %s removed, ungated registers %+.1f ps from the mean" $clock [$buffer getName] $late]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    set late [ungated_lateness $clock $registers]
  }
  puts [format "%s: ungated registers %+.1f ps from the mean at the slow corner" $clock $late]
}

# SRAM clock pins on the register tree
# Each SRAM gets its own buffer in the band below its pin channel, first fed from the register tree's leaf
# nearest that spot. The clock pin sits 84 um up the channel, and that run makes the SRAM late against the
# registers, so the feed is then chosen by arrival (below). It is taken only from drivers within reach of
# the buffer, because a long branch would slow every register on that net.

proc tree_nets {net existing} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![dict exists $existing [$inst getName]] &&
          [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc has_register_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc sram_lateness {pin mean} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival core_clk slow] * 1e12 - $mean}]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo [expr {round($sram_halo * $dbu)}]
set sram_feeds {}
set index 0
foreach entry $sram_clocks {
  lassign $entry clock_pin root
  set sram [$clock_pin getInst]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set spot_x $pin_x
  set spot_y [expr {[[$sram getBBox] yMin] - $halo - [$buffer_master getHeight]}]

  set best NULL
  foreach net [tree_nets $root $existing] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![has_register_load $net]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $spot_x) + abs(([$box yMin] + [$box yMax]) / 2 - $spot_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf of [$root getName] found for [$sram getName]"
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {$spot_x - [$buffer_master getWidth] / 2}] $spot_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  set pin [get_pins [$sram getName]/clk]
  if {[llength $pin] != 1} {
    error "found no single clock pin of [$sram getName]"
  }
  lappend sram_feeds [list $buffer $pin $best $root]
  incr index
}

# Each SRAM then takes the tree net whose arrival, plus the delay from that net to the SRAM's clock pin,
# comes nearest the registers' mean arrival. The delay from the net to the pin is measured on the current
# feed and taken as the same from any other net within reach; each round measures again, and every SRAM
# keeps the feed that measured nearest the mean. Where no net within reach comes within 30 ps of the mean,
# the search goes out to twice and three times the reach. Candidates are the nets of the ungated tree only, so that
# no SRAM ends up behind a clock gate, and never another SRAM's feed, whose long run to its pin would get
# slower with the extra load.
proc net_arrival {net} {
  sta::worst_slack_cmd max
  set driver [$net getFirstOutput]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival core_clk slow]} {
    return ""
  }
  return [expr {[dict get $arrival core_clk slow] * 1e12}]
}

proc feed_candidates {root existing buffer reach} {
  set found {}
  set to [$buffer getBBox]
  foreach net [tree_nets $root $existing] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [string match sram_clock_* [$net getName]]} {
      continue
    }
    set from [[$driver getInst] getBBox]
    if {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) <= $reach} {
      lappend found $net
    }
  }
  return $found
}

set reach [expr {round($sram_feed_reach * $dbu)}]
set best_feeds [dict create]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk slow]
  set next {}
  set changes {}
  foreach feed $sram_feeds {
    lassign $feed buffer pin net root
    set late [sram_lateness $pin $mean]
    set name [$buffer getName]
    if {![dict exists $best_feeds $name] || abs($late) < abs([lindex [dict get $best_feeds $name] 1])} {
      dict set best_feeds $name [list $net $late]
    }
    puts [format "round %d: %s fed from %s, %+.1f ps from the mean" $round $name [$net getName] $late]
    set offset [expr {$late + $mean - [net_arrival $net]}]
    set choice $net
    set choice_off [expr {abs($late)}]
    foreach factor {1 2 3} {
      foreach candidate [feed_candidates $root $existing $buffer [expr {$factor * $reach}]] {
        set arrival [net_arrival $candidate]
        if {$arrival eq ""} {
          continue
        }
        set predicted [expr {$arrival + $offset - $mean}]
        if {abs($predicted) < $choice_off - 5.0} {
          set choice $candidate
          set choice_off [expr {abs($predicted)}]
        }
      }
      if {$choice_off < 30.0} {
        break
      }
    }
    if {$choice ne $net} {
      lappend changes $buffer $choice
    }
    lappend next [list $buffer $pin $choice $root]
  }
  set sram_feeds $next
  if {![llength $changes]} {
    break
  }
  foreach {buffer choice} $changes {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $choice
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set mean [mean_clock_arrival core_clk slow]
set next {}
foreach feed $sram_feeds {
  lassign $feed buffer pin net root
  set late [sram_lateness $pin $mean]
  lassign [dict get $best_feeds [$buffer getName]] best_net best_late
  if {abs($best_late) < abs($late) && $best_net ne $net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_net
    set net $best_net
  }
  lappend next [list $buffer $pin $net $root]
}
set sram_feeds $next

# The run up the channel is wide M5, which keeps the clock pin's slew within the sign-off limit.
create_ndr -name sram_clock -width {M5 0.12} -spacing {M5 0.072}
foreach feed $sram_feeds {
  assign_ndr -ndr sram_clock -net [[[[lindex $feed 0] findITerm Y] getNet] getName]
}

estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
foreach feed $sram_feeds {
  lassign $feed buffer pin net
  puts [format "%s fed from %s, %+.1f ps from the mean arrival at the slow corner" [get_full_name $pin] \
    [$net getName] [sram_lateness $pin $mean]]
}
foreach clock {core_clk ring_clk} {
  set registers [ungated_registers [[$block findBTerm $clock] getNet] $existing]
  if {![llength $registers]} {
    continue
  }
  puts [format "%s: ungated registers %+.1f ps from the mean with the SRAMs on the tree" $clock \
    [ungated_lateness $clock $registers]]
}

# legal placement of the tree
estimate_parasitics -placement
detailed_placement

# Port budgets now count from the registers' mean clock arrival.
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement

set reports $build/reports
set stream [open $reports/5_cts_timing.rpt w]
proc report_slack {stream label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-22s %-4s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}
report_slack $stream "clock tree, no repair"

# setup and hold repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_slack $stream "setup repaired"
repair_timing -hold -hold_margin $hold_margin
report_slack $stream "hold repaired"

# legal placement
detailed_placement
check_placement
estimate_parasitics -placement
report_slack $stream "legalized"
close $stream

write_db $build/5_cts.odb

# insertion delay and skew
report_clock_latency > $reports/5_cts_clock.rpt
report_clock_skew -setup >> $reports/5_cts_clock.rpt
report_clock_skew -hold >> $reports/5_cts_clock.rpt

# Registers at the ports against the clock's mean arrival, which the port budgets count from. The test
# controls are left out, because sign-off holds them constant.
# The registers that a port reaches through logic, or that reach it, found in the database.
proc port_registers {port} {
  set forward [expr {[$port getIoType] eq "INPUT"}]
  set found {}
  set seen [dict create]
  set pending [list [$port getNet]]
  while {[llength $pending] && [dict size $seen] < 20000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set stream [open $reports/5_cts_clock.rpt a]
puts $stream "\nregisters on port paths, latency against the mean arrival (ps)"
puts $stream [format "%-9s %-6s %9s %9s %9s %9s  %s" clock corner mean earliest latest "worst off" "worst register"]
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] $corners
  }

  set registers [dict create]
  foreach port [$block getBTerms] {
    if {[$port getName] in {core_clk ring_clk scan_en test_mode} || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    foreach inst [port_registers $port] {
      set clock_pin [get_full_name [get_pins [$inst getName]/CLK]]
      if {[dict exists $latency $clock_pin]} {
        dict set registers $clock_pin 1
      }
    }
  }

  dict for {corner mean} $means {
    set earliest 1e9
    set latest -1e9
    set worst 0
    set worst_pin ""
    foreach clock_pin [dict keys $registers] {
      set time [dict get $latency $clock_pin $corner]
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin $clock_pin
      }
    }
    puts $stream [format "%-9s %-6s %9.1f %9.1f %9.1f %+9.1f  %s (%d registers)" $clock $corner [expr {$mean * 1e12}] \
      [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$worst * 1e12}] $worst_pin [dict size $registers]]
  }
}
close $stream

# worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/5_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $reports/5_cts_paths.rpt
report_design_area
