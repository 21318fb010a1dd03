# Partition pins by edge, following the data flow

# Places the ports that match each pattern, in order, along one edge from a start point in um (from the
# south end of the west and east edges, from the west end of the south edge). Returns the next free point.
proc place_pin_row {patterns edge start} {
  global pin_layer_side pin_layer_south pin_pitch_tracks die_width
  set layer_name [expr {$edge eq "south" ? $pin_layer_south : $pin_layer_side}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$pin_pitch_tracks * double([$layer getPitch]) / $dbu}]
  set depth 0.24
  set width [expr {double([$layer getWidth]) / $dbu}]
  set position $start
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    if {![llength $names]} {
      error "no port matches $pattern"
    }
    foreach name [lsort -dictionary $names] {
      switch $edge {
        west {
          set location [list 0 $position]
          set size [list $depth $width]
        }
        east {
          set location [list $die_width $position]
          set size [list $depth $width]
        }
        south {
          set location [list $position 0]
          set size [list $width $depth]
        }
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      set position [expr {$position + $step}]
    }
  }
  return $position
}

# west: receive and reference bins near the south end
place_pin_row {rx_valid rx_sym_start rx_index* rx_i* rx_q* ref_i* ref_q*} west 6.0

# The ring enters on the west edge and leaves on the east edge at mid height of the logic band, far from the
# north end that abuts the keep-out on one of the six copies. The ring chain's scan pins go with it.
set ring_y [expr {$core_y + ($sram_y - $sram_halo - $core_y) / 2}]
place_pin_row {ring_rst_n ring_in_valid ring_in_data* scan_in[4]} west $ring_y
place_pin_row {ring_out_valid ring_out_data* scan_out[4]} east $ring_y

# south: cancelled bins at the west end, under the cancel path
place_pin_row {out_valid out_sym_start out_index* out_i* out_q*} south 4.0

# Each core chain serves one quarter of the width, so its ports sit at the quarter's centre and the chain
# runs north along the west half of the quarter and back south along the east half.
set quarter [expr {$core_width / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
  set centre [expr {$core_x + ($chain + 0.5) * $quarter}]
  place_pin_row [list "scan_in\[$chain\]"] south [expr {$centre - 1.5}]
  place_pin_row [list "scan_out\[$chain\]"] south [expr {$centre + 1.5}]
}

# clocks, reset and test controls at the middle, between the second and third chains
set middle [expr {$core_x + $core_width / 2}]
place_pin_row {core_rst_n} south [expr {$middle - 4.0}]
place_pin_row {core_clk} south $middle
place_pin_row {ring_clk} south [expr {$middle + 3.0}]
place_pin_row {scan_en test_mode} south [expr {$middle + 6.0}]

# statistics records at the east end, under the noise estimator
place_pin_row {stat_valid stat_last stat_data*} south [expr {$core_x + 3.5 * $quarter + 3.0}]

# every port must have been placed by one of the rows above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
