# Buffer chains that wander, rebuilt along a straight route
#
# The resizer places long-wire buffers along the net's route, and where that route runs over a partition
# on M7 the legalizer moves each buffer to the nearest free row, which can lie a partition's width away.
# On top-route-4 the chains to scan_out[23], [28] and [31] zig-zagged over 650 um between channels for a
# distance of 270 um, and missed setup by 115 to 212 ps. A chain is a run of buffers in which each drives
# the next alone. Its first and last buffers stay where they are; the ones between are removed, and new
# buffers go along the shortest route of three legs between the two that keeps off the partitions and out
# of the keep-out (no routing on M1 to M7): one at each bend and one every chain_spacing um. The global
# router takes no M7 over the partitions, although their views obstruct only M1 to M6, so a route crosses
# a partition only where chain_cross_partitions allows it, on a vertical leg, with a buffer at each edge.

# the partitions' outlines, um, each grown by the halo
proc partition_boxes {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                          [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  return $boxes
}

proc inside_partition {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the single buffer that a buffer's output drives alone, or NULL
proc next_in_chain {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    return NULL
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    return NULL
  }
  set sink [lindex $sinks 0]
  set next [$sink getInst]
  if {![is_chain_buffer $next]} {
    return NULL
  }
  return $next
}

proc is_chain_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^BUFx} $master] && [$inst getPlacementStatus] ne "FIRM" &&
                [[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "SIGNAL"}]
}

# every maximal chain of two buffers or more, first to last
proc buffer_chains {block} {
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {[is_chain_buffer $inst]} {
      set next [next_in_chain $inst]
      if {$next ne "NULL"} {
        dict set has_previous [$next getName] 1
      }
    }
  }
  set chains {}
  foreach inst [$block getInsts] {
    if {![is_chain_buffer $inst] || [dict exists $has_previous [$inst getName]]} {
      continue
    }
    set chain [list $inst]
    set next [next_in_chain $inst]
    while {$next ne "NULL" && [llength $chain] < 100} {
      lappend chain $next
      set next [next_in_chain $next]
    }
    if {[llength $chain] > 2} {
      lappend chains $chain
    }
  }
  return $chains
}

# the die's placement blockages, um: the keep-out, where nothing is placed or routed below M8
proc blockage_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

# points along the legs through the corners, one um apart or less
proc leg_points {corners} {
  set points [list [lindex $corners 0]]
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners $i-1] ax ay
    lassign [lindex $corners $i] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set steps [expr {max(1, int(ceil($length)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend points [list [expr {$ax + ($bx - $ax) * $step / double($steps)}] \
                           [expr {$ay + ($by - $ay) * $step / double($steps)}]]
    }
  }
  return $points
}

# A route may cross a partition only on a vertical leg where the router takes M7 over the partitions, and
# nothing may cross a blockage.
proc route_clear {partitions blockages corners} {
  global chain_cross_partitions
  for {set i 1} {$i < [llength $corners]} {incr i} {
    lassign [lindex $corners $i-1] ax ay
    lassign [lindex $corners $i] bx by
    set horizontal [expr {$ay == $by && $ax != $bx}]
    foreach point [leg_points [list [lindex $corners $i-1] [lindex $corners $i]]] {
      lassign $point x y
      if {[inside_partition $blockages $x $y] ||
          (($horizontal || !$chain_cross_partitions) && [inside_partition $partitions $x $y])} {
        return 0
      }
    }
  }
  return 1
}

# The shortest clear route of three legs from (x0, y0) to (x1, y1): vertical, horizontal, vertical through
# a horizontal corridor, or horizontal, vertical, horizontal through a vertical one. The corridors are the
# ends' own lines and the lines just outside each partition's edges. Returns its corners, or "".
proc three_leg_route {partitions blockages x0 y0 x1 y1} {
  set rows [list $y0 $y1]
  set columns [list $x0 $x1]
  foreach box $partitions {
    lassign $box bx0 by0 bx1 by1
    lappend rows [expr {$by0 - 2.0}] [expr {$by1 + 2.0}]
    lappend columns [expr {$bx0 - 2.0}] [expr {$bx1 + 2.0}]
  }
  set best ""
  set best_length 1e12
  set candidates {}
  foreach y $rows {
    lappend candidates [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
  }
  foreach x $columns {
    lappend candidates [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
  }
  foreach corners $candidates {
    set length 0.0
    for {set i 1} {$i < [llength $corners]} {incr i} {
      lassign [lindex $corners $i-1] ax ay
      lassign [lindex $corners $i] bx by
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    if {$length < $best_length - 1e-6 && [route_clear $partitions $blockages $corners]} {
      set best $corners
      set best_length $length
    }
  }
  return $best
}

# buffer places along a route: at each partition edge that it meets or leaves, at each bend in the open,
# and every spacing um in the open, none nearer than gap um to an end or to another
proc buffer_places {partitions corners spacing gap} {
  set bends {}
  foreach corner [lrange $corners 1 end-1] {
    lappend bends $corner
  }
  set points [leg_points $corners]
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i-1] ax ay
    lassign [lindex $points $i] bx by
    set total [expr {$total + abs($bx - $ax) + abs($by - $ay)}]
  }
  set places {}
  set travelled 0.0
  set since 0.0
  set was_inside 0
  set last_open [lindex $points 0]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i-1] ax ay
    lassign [lindex $points $i] x y
    set step [expr {abs($x - $ax) + abs($y - $ay)}]
    set travelled [expr {$travelled + $step}]
    set since [expr {$since + $step}]
    set inside [inside_partition $partitions $x $y]
    set bend 0
    foreach corner $bends {
      lassign $corner cx cy
      if {abs($cx - $x) < 1e-6 && abs($cy - $y) < 1e-6} {
        set bend 1
      }
    }
    set place ""
    if {$inside && !$was_inside} {
      set place [list {*}$last_open [expr {$travelled - $step}]]
    } elseif {!$inside && ($was_inside || $bend || $since >= $spacing)} {
      set place [list $x $y $travelled]
    }
    if {$place ne ""} {
      set at [lindex $place 2]
      set last_at [expr {[llength $places] ? [lindex $places end 2] : 0.0}]
      if {$at - $last_at >= $gap && $total - $at >= $gap} {
        lappend places $place
        set since [expr {$travelled - $at}]
      }
    }
    if {!$inside} {
      set last_open [list $x $y]
    }
    set was_inside $inside
  }
  return $places
}

# Rebuilds the chains that run longer than detour times the distance of their ends plus slack um, where a
# clear route is shorter than the chain by the same measure, and
# returns the names of the new nets, which the resizer must leave as they are: it would buffer their runs
# over the partitions again, where its buffers can't stay.
proc straighten_chains {block buffer_master spacing detour slack stream} {
  set new_nets {}
  set dbu [$block getDbUnitsPerMicron]
  set boxes [partition_boxes $block 1.0]
  set blockages [blockage_boxes $block]
  set master [[ord::get_db] findMaster $buffer_master]
  global chain_count chain_heads
  if {![info exists chain_count]} {
    set chain_count 0
    set chain_heads {}
  }
  foreach chain [buffer_chains $block] {
    set hops 0.0
    for {set i 1} {$i < [llength $chain]} {incr i} {
      lassign [inst_centre [lindex $chain $i-1]] ax ay
      lassign [inst_centre [lindex $chain $i]] bx by
      set hops [expr {$hops + abs($bx - $ax) + abs($by - $ay)}]
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    lassign [inst_centre $first] x0 y0
    lassign [inst_centre $last] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$hops <= $detour * $distance + $slack} {
      continue
    }
    set corners [three_leg_route $boxes $blockages $x0 $y0 $x1 $y1]
    if {$corners eq ""} {
      puts $stream [format "ECO: chain %s to %s (%.0f um from (%.0f, %.0f) to (%.0f, %.0f)) has no clear route, left as it is" \
        [$first getName] [$last getName] $hops $x0 $y0 $x1 $y1]
      continue
    }
    set length 0.0
    for {set i 1} {$i < [llength $corners]} {incr i} {
      lassign [lindex $corners $i-1] ax ay
      lassign [lindex $corners $i] bx by
      set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    if {$hops <= $detour * $length + $slack} {
      puts $stream [format "ECO: chain %s to %s (%.0f um from (%.0f, %.0f) to (%.0f, %.0f)) has no clear route much shorter than %.0f um, left as it is" \
        [$first getName] [$last getName] $hops $x0 $y0 $x1 $y1 $length]
      continue
    }
    # The buffers between go, with every net between the first buffer and the last, whose extracted
    # parasitics would otherwise still be read for them. New nets join the two.
    set nets {}
    foreach inst [lrange $chain 0 end-1] {
      lappend nets [[$inst findITerm Y] getNet]
    }
    foreach inst [lrange $chain 1 end-1] {
      odb::dbInst_destroy $inst
    }
    set head_pin [$first findITerm Y]
    set tail_pin [$last findITerm A]
    $head_pin disconnect
    $tail_pin disconnect
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    # A weak first buffer would drive the first run, up to a partition's height of M7, so it takes the
    # chain's buffer, and the legalizer's next pass places it again.
    if {[regexp {^BUFx(\d+)} [[$first getMaster] getName] - drive] && $drive < 12} {
      $first swapMaster $master
      lappend ::chain_heads [$first getName]
    }
    set driver_net [odb::dbNet_create $block "eco_chain_${chain_count}_head_net"]
    $head_pin connect $driver_net
    lappend new_nets [$driver_net getName]
    set names {}
    foreach place [buffer_places $boxes $corners $spacing 15.0] {
      lassign $place x y
      set name "eco_chain_${chain_count}_[llength $names]"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $driver_net
      set driver_net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm Y] connect $driver_net
      lappend new_nets [$driver_net getName]
      lappend names $name
    }
    $tail_pin connect $driver_net
    puts $stream [format "ECO: chain %s to %s, %d buffers over %.0f um for %.0f um, rebuilt with %d over %.0f um" \
      [$first getName] [$last getName] [expr {[llength $chain] - 2}] $hops $distance [llength $names] $length]
    incr chain_count
  }
  flush $stream
  return $new_nets
}

# Nets into the partitions' pins

# a partition pin's point, moved 2.5 um out of the partition across its nearest edge
proc pin_outside_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set ibox [[$iterm getInst] getBBox]
  set ix0 [expr {[$ibox xMin] / double($dbu)}]
  set iy0 [expr {[$ibox yMin] / double($dbu)}]
  set ix1 [expr {[$ibox xMax] / double($dbu)}]
  set iy1 [expr {[$ibox yMax] / double($dbu)}]
  set distances [list [expr {$px - $ix0}] [expr {$ix1 - $px}] [expr {$py - $iy0}] [expr {$iy1 - $py}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 {return [list [expr {$ix0 - 2.5}] $py]}
    1 {return [list [expr {$ix1 + 2.5}] $py]}
    2 {return [list $px [expr {$iy0 - 2.5}]]}
    3 {return [list $px [expr {$iy1 + 2.5}]]}
  }
}
# The partition's timing view sets no slew limit on its pins, so neither the resizer nor sign-off's slew
# check sees the nets that reach them, and on top-route-4 89 of them had over 250 ps at the pin, up to 2 ns
# (ring data and scan inputs that run unbuffered round a partition). Each such net with a single load is
# buffered along the shortest clear route of three legs from its driver to a point just outside the pin's
# edge, every spacing um and at each bend, with the last buffer at that point. Returns the new nets.
proc buffer_partition_pin_nets {block buffer_master spacing slew_limit stream} {
  global chain_count
  if {![info exists chain_count]} {
    set chain_count 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set boxes [partition_boxes $block 1.0]
  set blockages [blockage_boxes $block]
  set master [[ord::get_db] findMaster $buffer_master]
  set new_nets {}
  set rebuilt 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach sink [$inst getITerms] {
      set net [$sink getNet]
      if {![$sink isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
      }
      set pin_name [$inst getName]/[[$sink getMTerm] getName]
      set slew [get_property [get_pins $pin_name] slew_max]
      if {$slew <= $slew_limit} {
        continue
      }
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {[llength $drivers] != 1 || $loads != 1 || [llength [$net getBTerms]] > 0} {
        puts $stream [format "ECO: %s at %.0f ps of slew is not a net from one driver to this pin alone, left as it is" \
          $pin_name $slew]
        continue
      }
      set driver [lindex $drivers 0]
      if {[[$driver getInst] isBlock]} {
        lassign [pin_outside_point $driver] x0 y0
      } else {
        lassign [inst_centre [$driver getInst]] x0 y0
      }
      lassign [pin_outside_point $sink] x1 y1
      set corners [three_leg_route $boxes $blockages $x0 $y0 $x1 $y1]
      if {$corners eq ""} {
        puts $stream [format "ECO: %s at %.0f ps of slew has no clear route from (%.0f, %.0f), left as it is" \
          $pin_name $slew $x0 $y0]
        continue
      }
      set places [buffer_places $boxes $corners $spacing 15.0]
      lappend places [list $x1 $y1 0]
      $driver disconnect
      $sink disconnect
      odb::dbNet_destroy $net
      set driver_net [odb::dbNet_create $block "eco_pin_${chain_count}_head_net"]
      $driver connect $driver_net
      lappend new_nets [$driver_net getName]
      set index 0
      foreach place $places {
        lassign $place x y
        set name "eco_pin_${chain_count}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $driver_net
        lappend new_nets [$driver_net getName]
        incr index
      }
      $sink connect $driver_net
      puts $stream [format "ECO: %s at %.0f ps of slew, buffered with %d from (%.0f, %.0f)" $pin_name $slew \
        [llength $places] $x0 $y0]
      incr chain_count
      incr rebuilt
    }
  }
  puts $stream "ECO: $rebuilt nets into partition pins buffered"
  flush $stream
  return $new_nets
}

# Long clock nets
#
# The clock tree stage's wire repair leaves some clock nets long: on top-route-4 a register tree's buffer
# drove a 206 um run, routed over 324 um of M6 and M7, to a long-wire buffer in the west strip, whose input
# sign-off read at 0.458 ns of slew (0.496 ns on top-eco-2). Each clock net with one driver, no partition
# pin and no port, whose loads lie within spacing um of each other, and whose slew at a load exceeds
# slew_limit ps on the extracted wires, is buffered along the shortest clear route of three legs from its
# driver to its loads' centre, every spacing um and at each bend. Returns the new nets.
proc buffer_long_clock_nets {block buffer_master spacing slew_limit stream} {
  global chain_count
  if {![info exists chain_count]} {
    set chain_count 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set boxes [partition_boxes $block 1.0]
  set blockages [blockage_boxes $block]
  set master [[ord::get_db] findMaster $buffer_master]
  set new_nets {}
  set rebuilt 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads {}
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getInst] isBlock]} {
          set block_load 1
        }
      }
    }
    if {[llength $drivers] != 1 || ![llength $loads] || $block_load || [[[lindex $drivers 0] getInst] isBlock]} {
      continue
    }
    set slew 0.0
    foreach load $loads {
      set slew [expr {max($slew, [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max])}]
    }
    if {$slew <= $slew_limit} {
      continue
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [inst_centre [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
                      [tcl::mathfunc::min {*}$ys]}]
    set driver [lindex $drivers 0]
    if {$spread > $spacing} {
      puts $stream [format "ECO: clock net %s at %.0f ps of slew has loads spread over %.0f um, left as it is" \
        [$net getName] $slew $spread]
      continue
    }
    lassign [inst_centre [$driver getInst]] x0 y0
    set x1 [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y1 [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    set corners [three_leg_route $boxes $blockages $x0 $y0 $x1 $y1]
    if {$corners eq ""} {
      puts $stream [format "ECO: clock net %s at %.0f ps of slew has no clear route, left as it is" [$net getName] $slew]
      continue
    }
    set places [buffer_places $boxes $corners $spacing 15.0]
    if {![llength $places]} {
      puts $stream [format "ECO: clock net %s at %.0f ps of slew runs too short for a buffer, left as it is" \
        [$net getName] $slew]
      continue
    }
    set name [$net getName]
    $driver disconnect
    foreach load $loads {
      $load disconnect
    }
    odb::dbNet_destroy $net
    set driver_net [odb::dbNet_create $block "eco_clock_${chain_count}_head_net"]
    $driver_net setSigType CLOCK
    $driver connect $driver_net
    lappend new_nets [$driver_net getName]
    set index 0
    foreach place $places {
      lassign $place x y
      set buffer_name "eco_clock_${chain_count}_$index"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $driver_net
      set driver_net [odb::dbNet_create $block "${buffer_name}_net"]
      $driver_net setSigType CLOCK
      [$buffer findITerm Y] connect $driver_net
      lappend new_nets [$driver_net getName]
      incr index
    }
    foreach load $loads {
      $load connect $driver_net
    }
    puts $stream [format "ECO: clock net %s at %.0f ps of slew, buffered with %d from (%.0f, %.0f) to (%.0f, %.0f)" \
      $name $slew [llength $places] $x0 $y0 $x1 $y1]
    incr chain_count
    incr rebuilt
  }
  puts $stream "ECO: $rebuilt clock nets buffered"
  flush $stream
  return $new_nets
}
