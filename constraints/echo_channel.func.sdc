# echo_channel, functional mode (times in ps, capacitances in fF)

# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Sign-off holds the test controls at their functional values. The flow
# leaves them free so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads. Views of the hardened block are written without the
# driving cell, because the top already times its own driver into each arc.
if {![info exists ::env(WRITE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# stream from the top's input-edge registers
set stream_in [get_ports {rx_* ref_*}]
set_input_delay {*}$core -max 350 $stream_in
set_input_delay {*}$core -min 0 $stream_in

# cancelled bins and group records to the top's output-edge registers
set stream_out [get_ports {out_* stat_*}]
set_output_delay {*}$core -max 350 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# register ring
set_input_delay {*}$ring -max 9000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 9000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chains 0 to 3 on core_clk, chain 4 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 700 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 700 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 9000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 9000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# test controls, timed only in the flow
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max 350 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

    # The test controls change only between shift and capture, and the
    # tester leaves a whole 10 ns shift period before the next clock edge.
    # Their trees reach registers and clock gates of both clocks, so the
    # flow bounds them by one shift period. This bound also replaces the
    # crossing bound below for paths that start at them.
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# The reset pins are asynchronous and feed only the synchronizers of their
# own domain. They count from the clock edge and are bounded by one core period.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Configuration, status and acknowledge cross between the ring and core
# domains through two-stage synchronizers. The bound keeps each crossing
# bus within one core period, so a bus is settled before its request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
