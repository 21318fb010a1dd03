# echo_tracker, functional mode (times in ps, capacitances in fF)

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

# drivers and loads of the neighbouring SoC blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# receive and reference bins from the FFT and the modulator
set_input_delay {*}$core -max 450 [get_ports rx*]
set_input_delay {*}$core -min 0 [get_ports rx*]
set_input_delay {*}$core -max 500 [get_ports ref*]
set_input_delay {*}$core -min 0 [get_ports ref*]

# cancelled bins to the demodulator
set_output_delay {*}$core -max 560 [get_ports out*]
set_output_delay {*}$core -min 0 [get_ports out*]

# register ring
set_input_delay {*}$ring -max 9000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 9000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chain 5c+4 is channel c's ring chain and 32 is the top's; the rest
# shift on core_clk.
set ring_chains {4 9 14 19 24 29 32}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
        lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 9000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 9000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# test controls, timed only in the flow
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core -max 350 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

    # The test controls change only between shift and capture, and the
    # tester leaves a whole 10 ns shift period before the next clock edge.
    # Their trees span the die and reach registers of both clocks in every
    # partition, so the flow bounds them by one shift period. This bound
    # also replaces the crossing bound below for paths that start at them.
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# The reset pins are asynchronous and feed only the synchronizers of their
# own domain. They count from the clock edge and are bounded by one core period.
# Their input delay takes no reference pin, because the bound ignores clock
# latency and a reference pin would add the tree's insertion delay to it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Statistics and status cross between the ring and core domains through
# two-stage synchronizers. The bound keeps each crossing bus within one
# core period, so a bus is settled before its request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
