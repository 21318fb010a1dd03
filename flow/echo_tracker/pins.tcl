# Top pins, placed against the partition pins that they feed

proc track_grid {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    set start [lindex [$grid getGridX] 0]
    set next [lindex [$grid getGridX] 1]
  } else {
    set start [lindex [$grid getGridY] 0]
    set next [lindex [$grid getGridY] 1]
  }
  return [list [expr {double($start) / $dbu}] [expr {double($next - $start) / $dbu}]]
}

proc snap_to_track {value grid} {
  lassign $grid start pitch
  return [expr {$start + round(($value - $start) / $pitch) * $pitch}]
}

# centre of a group of partition pins along one axis, in die coordinates
proc partition_pin_centre {inst pattern axis} {
  set low 1e12
  set high -1e12
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    set low [expr {min($low, $centre / $dbu)}]
    set high [expr {max($high, $centre / $dbu)}]
  }
  if {$low > $high} {
    error "[$inst getName] has no pin matching $pattern"
  }
  return [expr {($low + $high) / 2.0}]
}

# A netlist with split ports names each bit with escaped brackets.
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Places pins one track step apart along an edge, the first at start, moving by direction (1 or -1).
proc place_edge_pins {names edge layer_name start direction step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
  set length [expr {8 * $width}]
  set position $start
  foreach name $names {
    set bterm [find_port $name]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position]
        set size [list $length $width]
      }
      south {
        set location [list $position [expr {[$die yMin] / double($dbu) + $length / 2}]]
        set size [list $width $length]
      }
      north {
        set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name [$bterm getName] -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $direction * $step}]
  }
}

proc stream_pins {prefix channel} {
  if {$prefix eq "rx"} {
    return [concat rx${channel}_valid rx${channel}_sym_start [bus_bits rx${channel}_index 11] \
      [bus_bits rx${channel}_i 16] [bus_bits rx${channel}_q 16] \
      [bus_bits ref${channel}_i 12] [bus_bits ref${channel}_q 12]]
  }
  return [concat out${channel}_valid out${channel}_sym_start [bus_bits out${channel}_index 11] \
    [bus_bits out${channel}_i 16] [bus_bits out${channel}_q 16]]
}

set west_grid [track_grid $pin_layer_west y]
set south_grid [track_grid $pin_layer_south x]
set north_grid [track_grid $pin_layer_north x]
set west_step [expr {$pin_pitch_tracks * [lindex $west_grid 1]}]
set south_step [expr {$pin_pitch_tracks * [lindex $south_grid 1]}]
set north_step [expr {$pin_pitch_tracks * [lindex $north_grid 1]}]
set group_gap 4

# West edge: receive and reference streams, channel 0 northmost, with core_clk at the middle channel.
# The band is centred on the middle channel, where the partitions' stream inputs lie.
lassign [partition_box $partition(1)] - - - south_row_top
lassign [partition_box $partition(0)] - north_row_bottom
set middle_y [expr {($south_row_top + $north_row_bottom) / 2}]
set west_names {}
for {set channel 0} {$channel < 3} {incr channel} {
  lappend west_names {*}[stream_pins rx $channel]
}
set above [expr {[llength $west_names] + 3 * $group_gap}]
set y [snap_to_track [expr {$middle_y + $above * $west_step}] $west_grid]
for {set channel 0} {$channel < 3} {incr channel} {
  set names [stream_pins rx $channel]
  place_edge_pins $names west $pin_layer_west $y -1 $west_step
  set y [expr {$y - ([llength $names] + $group_gap) * $west_step}]
}
place_edge_pins core_clk west $pin_layer_west [snap_to_track $middle_y $west_grid] -1 $west_step
set y [snap_to_track [expr {$middle_y - $group_gap * $west_step}] $west_grid]
for {set channel 3} {$channel < 6} {incr channel} {
  set names [stream_pins rx $channel]
  place_edge_pins $names west $pin_layer_west $y -1 $west_step
  set y [expr {$y - ([llength $names] + $group_gap) * $west_step}]
}

# South edge: each column's two cancelled streams below its partitions' output pins, channel 2k to the west.
for {set column 0} {$column < 3} {incr column} {
  set north_channel [expr {2 * $column}]
  set south_channel [expr {2 * $column + 1}]
  set centre [partition_pin_centre $partition($north_channel) out_* x]
  set names [stream_pins out $north_channel]
  set x [snap_to_track [expr {$centre - ([llength $names] + $group_gap / 2) * $south_step}] $south_grid]
  place_edge_pins $names south $pin_layer_south $x 1 $south_step
  set x [snap_to_track [expr {$centre + $group_gap / 2 * $south_step}] $south_grid]
  place_edge_pins [stream_pins out $south_channel] south $pin_layer_south $x 1 $south_step
}

# North edge: each partition's scan pins above its column, the ring with the top's chains 31 and 32 over
# the channel east of the middle column, and the clock, reset and test pins above the middle column, since
# the resets go to every partition.
for {set column 0} {$column < 3} {incr column} {
  set north_channel [expr {2 * $column}]
  set centre [partition_pin_centre $partition($north_channel) scan_* x]
  set names {}
  foreach channel [list $north_channel [expr {$north_channel + 1}]] {
    for {set chain [expr {5 * $channel}]} {$chain < 5 * $channel + 5} {incr chain} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set x [snap_to_track [expr {$centre - [llength $names] / 2 * $north_step}] $north_grid]
  place_edge_pins $names north $pin_layer_north $x 1 $north_step
}

# The keep-out cuts the north strip off from the east strip, so the ring pins sit over the channel between
# the second and third columns, whose rows carry their buffers down to the middle channel. Chain 30 ends in
# the east strip as chain 31 does, so its scan_out pin is here too. Beside its scan_in pin at the west end,
# the output ran back along the whole middle channel and missed its 250 ps budget by 107 ps at SS in
# top-route-3.
set names [concat [bus_bits ring_in_data 8] ring_in_valid [bus_bits ring_out_data 8] ring_out_valid \
  "scan_in\[31\]" "scan_out\[31\]" "scan_out\[30\]" "scan_in\[32\]" "scan_out\[32\]"]
lassign [partition_box $partition(2)] - - west_x1
lassign [partition_box $partition(4)] east_x0
set centre [expr {($west_x1 + $east_x0) / 2}]
set x [snap_to_track [expr {$centre - [llength $names] / 2 * $north_step}] $north_grid]
place_edge_pins $names north $pin_layer_north $x 1 $north_step

# The clock, reset and test pins end just west of the middle column's scan pins.
set names [list ring_clk ring_rst_n core_rst_n scan_en test_mode]
set scan_west [expr {[partition_pin_centre $partition(2) scan_* x] - 10 * $north_step}]
set x [snap_to_track [expr {$scan_west - ([llength $names] + $group_gap) * $north_step}] $north_grid]
place_edge_pins $names north $pin_layer_north $x 1 $north_step

lassign [partition_box $partition(0)] west_x0
set x [snap_to_track [expr {$west_x0 + 2.0}] $north_grid]
place_edge_pins [list "scan_in\[30\]"] north $pin_layer_north $x 1 $north_step

# every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
