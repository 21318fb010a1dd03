# Partition placement: column k holds channel 2k in the north row and 2k+1 in the south row

proc partition_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# place_macro snaps the pins onto the tracks, which can move a partition by part of a pitch. Each partition
# is placed against its west or south neighbour and pulled back until its channel is no wider than allowed.
proc place_partition {inst x y orient axis limit} {
  for {set attempt 0} {$attempt < 32} {incr attempt} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    lassign [partition_box $inst] x0 y0
    set start [expr {$axis eq "x" ? $x0 : $y0}]
    if {$start <= $limit + 1e-6} {
      $inst setPlacementStatus FIRM
      return
    }
    set $axis [expr {[set $axis] - 0.004}]
  }
  error "could not place [$inst getName] within its channel"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![regexp {^u_channel(\d)$} [$inst getName] -> channel]} {
    error "unexpected partition instance [$inst getName]"
  }
  set partition($channel) $inst
}
if {[array size partition] != 6} {
  error "found [array size partition] partitions, expected 6"
}

# The south row is mirrored about the x axis so that every output edge faces the middle channel.
set x $west_strip
set limit $west_strip
for {set column 0} {$column < 3} {incr column} {
  set south $partition([expr {2 * $column + 1}])
  set north $partition([expr {2 * $column}])
  place_partition $south $x $south_strip MX x $limit
  lassign [partition_box $south] south_x0 - south_x1 south_y1
  set y [expr {$south_y1 + $channel_width}]
  place_partition $north $south_x0 $y R0 y $y
  set x [expr {$south_x1 + $channel_width}]
  set limit $x
}

for {set channel 0} {$channel < 6} {incr channel} {
  lassign [partition_box $partition($channel)] x0 y0 x1 y1
  puts [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$partition($channel) getName] \
    [$partition($channel) getOrient] $x0 $y0 $x1 $y1]
}

# outline checks
lassign [partition_box $partition(4)] - - east_x1 north_y1
if {$die_width - $east_x1 < $keepout_size - 1e-6} {
  error [format "u_channel4 reaches into the keep-out, %.3f um from the east edge" [expr {$die_width - $east_x1}]]
}
if {$north_y1 > $die_height + 1e-6} {
  error [format "the north row ends at %.3f um, above the die" $north_y1]
}
for {set column 0} {$column < 3} {incr column} {
  lassign [partition_box $partition([expr {2 * $column}])] north_x0 north_y0
  lassign [partition_box $partition([expr {2 * $column + 1}])] south_x0 - - south_y1
  if {$north_x0 != $south_x0} {
    error "column $column is not aligned"
  }
  if {$north_y0 - $south_y1 > $channel_width + 1e-6} {
    error [format "middle channel of column %d is %.3f um" $column [expr {$north_y0 - $south_y1}]]
  }
}
