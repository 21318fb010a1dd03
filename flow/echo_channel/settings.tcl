# echo_channel settings by flow stage

# floorplan, um
# Four SRAM pairs of 16.72 + 16.5 + 16.72 um set the core's width, which keeps the die near 1.6 : 1. The
# core height was fixed at RTL freeze, from the synthesized area at 53% on the 2.16 um grid of rows and M4
# tracks.
set core_height 194.400
set core_margin_sites 20
set core_margin_rows 4
set tap_distance 25
set row_min_width 20.0

# state bank
set sram_master fakeram_256x128
set sram_pin_channel 16.5
set sram_halo 2.16

# pins, in tracks of the pin layer
set pin_layer_side M4
set pin_layer_south M5
set pin_pitch_tracks 6

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513

# placement
set place_density 0.58
set min_routing_layer M2
set max_routing_layer M6
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 ring_clk
}

# clock tree
# RVT buffers only, as for the flops. Hold gets a margin because flat timing at the top can see
# hold inside the partition a few ps worse than the partition's own timing does.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R
set sram_clock_buffer BUFx16f_ASAP7_75t_R
set sram_feed_reach 60
set clock_min_routing_layer M4
set setup_margin 0
set hold_margin 15

# routing
# Adjustments take a share of each layer's tracks away in global routing. M2 holds most of the pin
# access, so it keeps the most room for the detailed router.
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}
set antenna_iterations 3

