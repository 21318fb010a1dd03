# Fix stage, second part: setup, the reset paths and the drivers' edges by threshold swaps in place
#
# An RVT cell and its LVT twin share their layout, so a swap keeps every wire and the first part's
# parasitics stand. Each round takes, on every path short of fix_setup_margin at SS, the slowest stage
# that has an LVT twin and has not been tried; delay cells keep their threshold, since they are there for
# hold. A swap stays only while every hold path through the cell keeps fix_hold_guard at both corners, in
# the ECO's view (30 ps more hold uncertainty at the partitions' clock pins). Then each driver of a pin
# still over its transition limit is swapped the same way. No database is extracted in this session,
# since extraction drops the router's patches, and the first part's parasitics are copied as this
# database's.

set fix_source 6_fix_route
source flow/echo_tracker/fix_procs.tcl

# Setup swaps: paths short of this margin at SS, ps, in the ECO's view. Sign-off read the scan outputs of
# top-eco-6 5.4 ps worse than the flow did (-37.4 against -32.0 ps at scan_out[7]), so the margin covers
# that with room.
set fix_setup_margin 10
set fix_swap_rounds 30

# A swap stands while hold through the swapped cell keeps this much slack, ps, at SS and FF in the ECO's
# view, which already carries 30 ps more hold uncertainty at the partitions' clock pins than sign-off.
set fix_hold_guard 5

# The latest arrival at SS at a partition's reset pin, ps, in the ECO's view. Flat timing of top-fix-1 read
# ring_rst_n 18.2 ps short at u_channel1's synchronizer, whose pin the flow timed at 980.2 ps, so the pins
# are held 15 ps inside that: 980.2 - 18.2 - 15.
set fix_reset_arrival 947

set stream [open $reports/6_fix_swap_timing.rpt w]
report_slack $stream "pins buffered, extracted"

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

proc twin_of {master} {
  if {[regexp {^(SDF|DFF|ICG|HB)} $master] || ![string match *_R $master]} {
    return ""
  }
  set twin [regsub {_R$} $master _L]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# worst hold slack through an instance's outputs at either corner; 1e9 where no hold path runs there
# Path properties come in the SDC's unit (ps), where the sta:: slack functions give seconds.
proc hold_through {inst} {
  set worst 1e9
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {![llength $outputs]} {
    error "[get_full_name $inst] has no output pin"
  }
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -through $outputs] {
      set slack [get_property $path slack]
      if {$slack ne "INF" && $slack < 1e30} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# A cell goes to its LVT twin, and back unless hold through it keeps the guard. 1 if the swap stands.
proc try_swap {inst} {
  global fix_hold_guard
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  set twin [twin_of $master]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $inst $twin
  if {[hold_through $inst] < $fix_hold_guard} {
    replace_cell $inst $master
    return 0
  }
  return 1
}

# setup
set tried [dict create]
set swapped 0
set refused 0
for {set round 0} {$round < $fix_swap_rounds} {incr round} {
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $fix_setup_margin] {
    set slowest ""
    set slowest_delay 0
    set previous 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set db_inst [sta::sta_to_db_inst $inst]
        if {![$db_inst isBlock] && [twin_of [[$db_inst getMaster] getName]] ne "" && ![dict exists $tried $name] &&
            ![dict exists $chosen $name] && $arrival - $previous > $slowest_delay} {
          set slowest $inst
          set slowest_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$slowest ne ""} {
      dict set chosen [get_full_name $slowest] $slowest
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name inst} $chosen {
    dict set tried $name 1
    if {[try_swap $inst]} {
      incr swapped
    } else {
      incr refused
    }
  }
}
puts $stream "fix: $swapped cells swapped to their LVT twin for setup in $round rounds, $refused kept for hold"
report_slack $stream "setup swaps"

# reset paths into the partitions
# The reset bound counts without clock latency, and a view's reset pin carries the partition's inside path
# as a setup arc against its own clock tree, so the top's timing leaves most of that inside path out. Flat
# timing of top-fix-1 found ring_rst_n 18.2 ps short at u_channel1's synchronizer at SS, where the flow
# read that pin at 980.2 ps. Each partition reset pin is held to fix_reset_arrival at SS by the same swaps.
set reset_swaps 0
foreach pin_name [lsort [lmap pin [get_pins {u_channel*/core_rst_n u_channel*/ring_rst_n}] {get_full_name $pin}]] {
  for {set attempt 0} {$attempt < 40} {incr attempt} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin_name]] 0]
    if {$path eq ""} {
      error "no timed path to the reset pin $pin_name"
    }
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    if {$arrival <= $fix_reset_arrival} {
      break
    }
    set slowest ""
    set slowest_delay 0
    set previous 0
    foreach point $points {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        if {![$db_inst isBlock] && [twin_of [[$db_inst getMaster] getName]] ne "" &&
            ![dict exists $tried [get_full_name $inst]] && $time - $previous > $slowest_delay} {
          set slowest $inst
          set slowest_delay [expr {$time - $previous}]
        }
      }
      set previous $time
    }
    if {$slowest eq ""} {
      puts $stream [format "fix: %s still at %.1f ps at SS (at most %.1f), nothing left to swap" $pin_name $arrival \
        $fix_reset_arrival]
      break
    }
    dict set tried [get_full_name $slowest] 1
    if {[try_swap $slowest]} {
      incr reset_swaps
    }
  }
  puts $stream [format "fix: %s at %.1f ps at SS" $pin_name $arrival]
}
puts $stream "fix: $reset_swaps cells swapped to their LVT twin on the reset paths"

# drivers over their transition limit
set driver_swaps 0
foreach violation [slew_violations] {
  lassign $violation name limit slew
  set iterm [sta::sta_to_db_pin [find_pin_named $name]]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
    continue
  }
  set inst [sta::find_instance [[$driver getInst] getName]]
  if {$inst eq "NULL"} {
    set inst [sta::find_instance [string map {\\ {}} [[$driver getInst] getName]]]
  }
  if {$inst eq "NULL"} {
    error "cannot find the instance [[$driver getInst] getName]"
  }
  if {[try_swap $inst]} {
    incr driver_swaps
    puts $stream [format "fix: %s at %.1f ps (limit %.1f ps), its driver %s swapped to LVT" $name $slew $limit \
      [get_full_name $inst]]
  }
}
puts $stream "fix: $driver_swaps drivers swapped to their LVT twin for their edges"
foreach violation [slew_violations] {
  lassign $violation name limit slew
  puts $stream [format "fix: %s still at %.1f ps (limit %.1f ps)" $name $slew $limit]
}
report_slack $stream "final, extracted"

foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after && [regsub {_[RL]$} $before {}] ne [regsub {_[RL]$} $after {}]} {
    error "[$inst getName] changed from $before to $after, which is not a threshold twin"
  }
}
close $stream

write_outputs $build 6_fix
foreach corner {slow fast} {
  file copy -force $build/6_fix_route_$corner.spef $build/6_fix_$corner.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/6_fix_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $reports/6_fix_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_fix_electrical.rpt
