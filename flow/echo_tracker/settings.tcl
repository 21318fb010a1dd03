# echo_tracker settings by flow stage

# Partition views. Every stage of this level reads the timing views here, after the kit's.
set partition_master echo_channel
set partition_views [file dirname $::env(BUILD)]/echo_channel/views
set partition_lef $partition_views/echo_channel.lef
read_liberty -corner slow $partition_views/echo_channel_slow.lib
read_liberty -corner fast $partition_views/echo_channel_fast.lib

# floorplan, um
set west_strip 10.0
set east_strip 40.0
set south_strip 10.0
set north_strip 8.0
set channel_width 12.0
set keepout_size 40.0
set partition_halo 1.08
set tap_distance 25
set guide_margin 4.0
set core_margin_sites 10
set core_margin_rows 2

# pins, in tracks of the pin layer
set pin_layer_west M4
set pin_layer_south M5
set pin_layer_north M5
set pin_pitch_tracks 4

# power grid, um
set grid_halo 1.08
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 2.7
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# placement
set place_density 0.45
set min_routing_layer M2
set max_routing_layer M7
set scan_chains {
  30 core_clk
  31 core_clk
  32 ring_clk
}

# global-route estimates in the clock tree and routing stages
# Wire resistance (kohm/um) and capacitance (fF/um) of M4, M6 and M7, fitted to top-route-3's extracted
# parasitics over its 4,071 nets longer than 50 um.
set extracted_layer_rc {
  M4 2.08e-2 0.200
  M6 1.235e-2 0.244
  M7 1.239e-2 0.170
}

# clock tree
# RVT buffers only, as in the partitions. The partitions' clock pins are fed by a trunk of repeaters along
# the middle channel, and delay buffers then line up each column's partitions with the top's registers.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_spacing 110.0
set delay_buffer BUFx2_ASAP7_75t_R
set delay_step 20.0
set balance_tolerance 12.0
set setup_guard 100.0
set port_tolerance_pct 2.5
set clock_reach 60.0
set port_leaf_reach 100.0
set port_leaf_early 100.0
set clock_min_routing_layer M4

# Sign-off allows 60 ps of clock slew at the typical corner. A register slower than 55 ps at SS on global
# routes gets a leaf buffer shared only with its neighbours within the reach.
set clock_slew_limit 55
set clock_leaf_buffer BUFx8_ASAP7_75t_R
set clock_leaf_reach 20.0
set setup_margin 0
set hold_margin 15

# Hold repair may use the kit's delay cells, which the shared dont-use list bars with the other
# fractional sizes. HB4xp67 gives 2.6 times the delay of a BUFx2 at FF for 1.4 times its area. With BUFx2
# alone the clock tree stage of top-route-2 inserted 7,718 buffers.
set hold_buffers {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# routing
# Only M2 and M3 give up a share in global routing. Without it the long runs went to M2 and M3 and the
# detailed router began with 19,807 violations there, and with the partition's shares on every layer the
# global router was still clearing overflow after 45 minutes, since the channels' M4 to M7 are scarce.
set route_adjustments {M2 0.5 M3 0.3}

# Slew repair on the last global route. The detailed routes of top-route-3 left 126 pins over the kit's
# 320 ps limit at SS, where that route's estimates had shown 56.
set route_slew_margin 20
set max_data_slew 300
set strongest_driver {BUF BUFx16f INV INVx13}

set antenna_iterations 3

