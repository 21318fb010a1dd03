# The stream stages are placed here, each beside the pins that it serves, because the placer would spread
# each two-register pipe evenly along its run. The statistics and ring registers are placed in the east
# strip. All of them are FIRM, since the placer's regions also fence out the repair buffers.

proc clean_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Instances once each, in name order. Sorting the handles themselves would order them by address, which
# changes from run to run.
proc by_name {cells} {
  set named [dict create]
  foreach inst $cells {
    dict set named [clean_name $inst] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# a clock gate matching the pattern, with the registers on its gated clock
proc gated_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [clean_name $inst]]} {
      continue
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink getInst] ne $inst} {
          lappend cells [$sink getInst]
        }
      }
    }
  }
  if {$cells eq {}} {
    error "no clock gate matches $pattern"
  }
  return [by_name $cells]
}

# registers clocked straight from a port
proc port_clocked_cells {port} {
  set cells {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![[$iterm getInst] isBlock]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# registers not yet placed whose names match the pattern
proc named_registers {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && ![$inst isPlaced] && [string match $pattern [clean_name $inst]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc port_span {pattern axis} {
  set low 1e12
  set high -1e12
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    set low [expr {min($low, $centre / $dbu)}]
    set high [expr {max($high, $centre / $dbu)}]
  }
  return [list $low $high]
}

proc partition_pin_span {inst patterns axis} {
  set low 1e12
  set high -1e12
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    set low [expr {min($low, $centre / $dbu)}]
    set high [expr {max($high, $centre / $dbu)}]
  }
  return [list $low $high]
}

# Where a cell wants to be along one axis: the mean of the placed ports and partition pins on its local
# nets. Clock, reset and scan enable nets reach everywhere and are left out by their fanout.
proc pin_key {inst axis} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    set boxes {}
    foreach bterm [$net getBTerms] {
      if {[llength [$bterm getBPins]]} {
        lappend boxes [$bterm getBBox]
      }
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] isBlock]} {
        lappend boxes [$other getBBox]
      }
    }
    foreach box $boxes {
      set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
      set sum [expr {$sum + $centre}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : -1}]
}

# the widest master that repair could swap a cell to: same function and flavour, any drive
proc widest_sibling {master} {
  set width [$master getWidth]
  if {![regexp {^(\w+?)x[0-9p]+[A-Z]*(_ASAP7_75t_\w+)$} [$master getName] -> function flavour]} {
    return $width
  }
  foreach candidate [[$master getLib] getMasters] {
    if {[regexp "^${function}x\[0-9p\]+(_ASAP7_75t_\\w+)\$" [$candidate getName] -> other] && $other eq $flavour} {
      set width [expr {max($width, [$candidate getWidth])}]
    }
  }
  return $width
}

# Places the cells on free slots of a box. A slot holds the widest drive of any cell in the box and one
# site more, so that repair can resize the cells in place. Clock gates are left to the placer, which puts
# each among its registers.
proc place_in_box {name cells box axis} {
  set cells [lmap inst $cells {expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1

  set width 0
  foreach inst $cells {
    set width [expr {max($width, [widest_sibling [$inst getMaster]])}]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isBlock]} {
      set b [$inst getBBox]
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        set reach [expr {max([$b xMax], [$b xMin] + [widest_sibling [$inst getMaster]])}]
        lappend obstacles [list [$b xMin] [$b yMin] $reach [$b yMax]]
      }
    }
  }

  set slots {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b yMin] < $y0 || [$b yMax] > $y1 || [$b xMax] <= $x0 || [$b xMin] >= $x1} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set pitch [expr {(($width + $site_width - 1) / $site_width + 1) * $site_width}]
    set start [expr {max([$b xMin], $x0)}]
    set x [expr {[$b xMin] + (($start - [$b xMin] + $site_width - 1) / $site_width) * $site_width}]
    while {$x + $width <= min([$b xMax], $x1)} {
      set blocked_until 0
      foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$ox1 > $x && $ox0 < $x + $pitch && $oy1 > [$b yMin] && $oy0 < [$b yMax]} {
          set blocked_until [expr {max($blocked_until, $ox1)}]
        }
      }
      if {$blocked_until} {
        set x [expr {[$b xMin] + (($blocked_until - [$b xMin] + $site_width - 1) / $site_width) * $site_width}]
        continue
      }
      lappend slots [list $x [$b yMin] [$row getOrient]]
      set x [expr {$x + $pitch}]
    }
  }
  if {[llength $slots] < [llength $cells]} {
    error "$name: [llength $cells] cells but [llength $slots] free slots"
  }
  if {$axis eq "x"} {
    set slots [lsort -integer -index 1 $slots]
    set slots [lsort -integer -index 0 $slots]
  } else {
    set slots [lsort -integer -index 0 $slots]
    set slots [lsort -integer -index 1 $slots]
  }

  # Cells with placed pins take the free slot nearest to those pins, in their order along the axis. The
  # others, such as the statistics registers, are then spread evenly over the slots left, in the order
  # given.
  set anchored {}
  set loose {}
  foreach inst $cells {
    set key_x [pin_key $inst x]
    set key_y [pin_key $inst y]
    if {$key_x >= 0} {
      lappend anchored [list [expr {$axis eq "x" ? $key_x : $key_y}] [clean_name $inst] $inst $key_x $key_y]
    } else {
      lappend loose $inst
    }
  }
  set anchored [lsort -dictionary -index 1 $anchored]
  set anchored [lsort -real -index 0 $anchored]
  set slot_count [llength $slots]

  foreach entry $anchored {
    lassign $entry - - inst key_x key_y
    set best 0
    set best_cost 1e18
    set position 0
    foreach slot $slots {
      lassign $slot x y
      set cost [expr {abs($x + $width / 2.0 - $key_x) + abs($y - $key_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $position
      }
      incr position
    }
    lassign [lindex $slots $best] x y orient
    set slots [lreplace $slots $best $best]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }

  set index 0
  foreach inst $loose {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / [llength $loose])}]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "%s: %d cells on %d slots in (%.2f, %.2f) to (%.2f, %.2f)" $name [llength $cells] $slot_count {*}$box]
}

set core_x1 [expr {$die_width - $core_x}]
lassign [partition_box $partition(1)] - - - south_row_top
lassign [partition_box $partition(0)] west_column_x0 north_row_bottom

# West strip: each channel's pin stage beside its pins. Channels 0 and 1 have their edge stage here too,
# since their partitions border the strip, and it goes in the east half.
set west_middle [expr {($core_x + $west_column_x0 - $partition_halo) / 2}]
for {set channel 0} {$channel < 6} {incr channel} {
  lassign [port_span "rx${channel}_*" y] rx_low rx_high
  lassign [port_span "ref${channel}_*" y] ref_low ref_high
  set low [expr {min($rx_low, $ref_low) - $guide_margin}]
  set high [expr {max($rx_high, $ref_high) + $guide_margin}]
  set east [expr {$channel < 2 ? $west_middle : $west_column_x0 - $partition_halo}]
  place_in_box input_pins_$channel [gated_cells "g_channel?$channel?.u_input_pins.*"] \
    [list $core_x $low $east $high] y
}
foreach channel {0 1} {
  lassign [partition_pin_span $partition($channel) {rx_* ref_*} y] low high
  place_in_box input_edge_$channel [gated_cells "g_channel?$channel?.u_input_edge.*"] \
    [list $west_middle [expr {$low - $guide_margin}] [expr {$west_column_x0 - $partition_halo}] \
    [expr {$high + $guide_margin}]] y
}

# Vertical channels: the edge stage of channels 2 to 5 beside its partition's stream inputs.
for {set channel 2} {$channel < 6} {incr channel} {
  lassign [partition_box $partition($channel)] x0
  lassign [partition_pin_span $partition($channel) {rx_* ref_*} y] low high
  place_in_box input_edge_$channel [gated_cells "g_channel?$channel?.u_input_edge.*"] \
    [list [expr {$x0 - $channel_width + $partition_halo}] [expr {$low - $guide_margin}] \
    [expr {$x0 - $partition_halo}] [expr {$high + $guide_margin}]] y
}

# Middle channel: each partition's output and record edge stages at its output edge, the north row's
# in the north half of the channel and the south row's in the south half.
set channel_middle [expr {($south_row_top + $north_row_bottom) / 2}]
for {set channel 0} {$channel < 6} {incr channel} {
  set cells [concat [gated_cells "g_channel?$channel?.u_output_edge.*"] \
    [gated_cells "g_channel?$channel?.u_record_edge.*"]]
  lassign [partition_pin_span $partition($channel) {out_* stat_*} x] low high
  if {$channel % 2 == 0} {
    set box [list [expr {$low - $guide_margin}] $channel_middle [expr {$high + $guide_margin}] \
      [expr {$north_row_bottom - $partition_halo}]]
  } else {
    set box [list [expr {$low - $guide_margin}] [expr {$south_row_top + $partition_halo}] \
      [expr {$high + $guide_margin}] $channel_middle]
  }
  place_in_box output_edge_$channel $cells $box x
}

# South strip: each channel's pin stage above its cancelled-stream pins.
for {set channel 0} {$channel < 6} {incr channel} {
  lassign [port_span "out${channel}_*" x] low high
  place_in_box output_pins_$channel [gated_cells "g_channel?$channel?.u_output_pins.*"] \
    [list [expr {$low - $guide_margin}] $core_y [expr {$high + $guide_margin}] \
    [expr {$south_strip - $partition_halo}]] x
}

# Middle of the die: the core reset synchronizer. Its output resets every top register within one cycle,
# from the west strip to the east strip, and the placer pulls it to the east strip, where most of those
# registers are. From there the reset missed the west end of the middle channel by 270 ps.
set die_middle [expr {$die_width / 2}]
place_in_box core_reset [concat [named_registers "u_core_reset_sync.*"] [named_registers "core_reset_n*"]] \
  [list [expr {$die_middle - $guide_margin}] [expr {$south_row_top + $partition_halo}] \
  [expr {$die_middle + $guide_margin}] [expr {$north_row_bottom - $partition_halo}]] x

# East strip below the keep-out: the channel statistics and the ring controller. Each channel's statistics
# registers get a band of their own, and the ring controller's band is at the north end. The placer brings
# the logic to its registers.
# From south to north the bands hold channels 5, 4, 3, 1, 0 and 2, so that the bands of channels 1 and 0,
# whose group records come furthest along the middle channel, lie just south of it and level with it. The
# long-wire buffers of placement follow the straight line from a record edge register to its statistics
# register. With channel 1's band 60 to 100 um south of the channel in top-route-3, they were legalized into
# the column channels, each hop ran up to the middle channel and back, and the record paths missed setup by
# 177 ps at SS.
set registers {}
foreach channel {5 4 3 1 0 2} {
  set band [concat [gated_cells "g_channel?$channel?.u_stats.*"] [named_registers "g_channel?$channel?.u_stats.*"]]
  lappend registers {*}[by_name $band]
}
set band [concat [gated_cells "u_control.*"] [named_registers "u_control.*"] [port_clocked_cells ring_clk]]
lappend registers {*}[by_name $band]
lassign [partition_box $partition(4)] - - east_column_x1
place_in_box statistics $registers [list [expr {$east_column_x1 + $partition_halo}] $core_y \
  $core_x1 [expr {$keepout_y - $partition_halo}]] y
