# State bank: eight SRAMs in one row along the north edge, in face-to-face pairs

set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend named [list [$inst getName] $inst]
  }
}
set srams {}
foreach pair [lsort -dictionary -index 0 $named] {
  lappend srams [lindex $pair 1]
}
if {[llength $srams] != 8} {
  error "found [llength $srams] instances of $sram_master, expected 8"
}

# Banks 0 to 7 run west to east. The even bank of each pair is mirrored so that both pin edges face the
# channel between them. The row's y is kept on the 0.048 um M4 grid so that the SRAM pins sit on tracks.
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $sram_width + $sram_pin_channel}]
set sram_y [expr {floor(($core_y + $core_height - $sram_height) / 0.048) * 0.048}]

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_x + $pair * $pair_width}]
  set left [lindex $srams [expr {2 * $pair}]]
  set right [lindex $srams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -location [list $x $sram_y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $sram_width + $sram_pin_channel}] $sram_y] \
    -orientation R0
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM
}

foreach inst $srams {
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
