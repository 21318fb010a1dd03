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
