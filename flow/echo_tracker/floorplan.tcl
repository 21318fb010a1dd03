# echo_tracker floorplan

source flow/scripts/common.tcl
source flow/echo_tracker/settings.tcl
set build $::env(BUILD)

# design with the partition's abstract
read_lef $partition_lef
read_verilog $build/1_synth.v
link_design echo_tracker
design_settings
read_sdc constraints/echo_tracker.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# outline
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $site} {
      set site_width [expr {double([$candidate getWidth]) / $dbu}]
      set row_height [expr {double([$candidate getHeight]) / $dbu}]
    }
  }
}
set die_width [expr {$west_strip + 3 * $partition_width + 2 * $channel_width + $east_strip}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {$south_strip + 2 * $partition_height + $channel_width + $north_strip}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set core_x [expr {$core_margin_sites * $site_width}]
set core_y [expr {$core_margin_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]

source flow/echo_tracker/partitions.tcl

# keep-out: no cells, and no routing on M1 to M7
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]

# The routing obstruction starts at the east edge of u_channel4, 0.1 um west of the keep-out, because the
# router otherwise took nets from the north strip down that sliver into the east strip, one track from the
# keep-out.
lassign [partition_box $partition(4)] - - east_column_x1
set obstruction_x [expr {min($keepout_x, $east_column_x1)}]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer \
    [expr {round($obstruction_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Rows that reach into the keep-out are cut back to its west edge, because tapcell cuts rows only around
# macros and would put taps inside it.
set keepout_row_end [expr {round(($keepout_x - $partition_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_y * $dbu) || [$box xMax] <= $keepout_row_end} {
    continue
  }
  set row_site [$row getSite]
  set sites [expr {($keepout_row_end - [$box xMin]) / [$row_site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
    $sites [$row_site getWidth]
}

# rows and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

source flow/echo_tracker/pins.tcl
source flow/scripts/scan_swap.tcl
source flow/echo_tracker/guides.tcl

# reports
file mkdir $build/reports
report_design_area > $build/reports/2_floorplan_area.rpt
write_db $build/2_floorplan.odb
