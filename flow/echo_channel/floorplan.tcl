# echo_channel floorplan

source flow/scripts/common.tcl
source flow/echo_channel/settings.tcl
set build $::env(BUILD)

read_verilog $build/1_synth.v
link_design echo_channel
design_settings
read_sdc constraints/echo_channel.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The starting utilization is taken here, on the synthesized netlist before taps and scan flops.
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $site} {
      set site_width [expr {double([$candidate getWidth]) / $dbu}]
      set row_height [expr {double([$candidate getHeight]) / $dbu}]
    }
  }
}
set sram_width [expr {double([[[ord::get_db] findMaster $sram_master] getWidth]) / $dbu}]
set core_width [expr {4 * (2 * $sram_width + $sram_pin_channel)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_x [expr {$core_margin_sites * $site_width}]
set core_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

file mkdir $build/reports
set stream [open $build/reports/2_floorplan_area.rpt w]
puts $stream [format "starting_utilization %.2f" [expr {100 * $design_area / ($core_width * $core_height)}]]
puts $stream [format "design_area %.3f" $design_area]
puts $stream [format "core_area %.3f" [expr {$core_width * $core_height}]]
close $stream
report_design_area

source flow/echo_channel/macros.tcl

# rows and taps
# Rows are cut around the SRAMs with the halo, and what is left of a row in a pin channel is narrower
# than the minimum width and goes too, so no cell is placed beside an SRAM.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo \
  -row_min_width $row_min_width

source flow/echo_channel/pins.tcl
source flow/scripts/scan_swap.tcl

write_db $build/2_floorplan.odb
