# Cordoba-FDB functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# CORE_PERIOD moves core_clk for revision B0 (888.8); A0 runs at 925.9.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 925.9
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name evt_clk -period 2000 [get_ports evt_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Test inputs
# Scan test is off in use (test_mode and scan_en are 0), which also keeps every clock gate under its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Request and result buses
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 355 [get_ports req_*]
set_input_delay {*}$outside -min 0 [get_ports req_*]
set_output_delay {*}$outside -max 400 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# Scan ports of the core chains, budgeted like the request and result buses
set_input_delay {*}$outside -max 355 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Event interface and the event chain
set event [at_mean_arrival evt_clk]
set_input_delay {*}$event -max 900 [get_ports {evt_valid evt_leaf* scan_in[8]}]
set_input_delay {*}$event -min 0 [get_ports {evt_valid evt_leaf* scan_in[8]}]
set_output_delay {*}$event -max 900 [get_ports {evt_ready scan_out[8]}]
set_output_delay {*}$event -min 0 [get_ports {evt_ready scan_out[8]}]

# Resets
# Both reset pins are asynchronous and enter through their own synchronizers, so they are
# bounded from the pin to the first flops rather than timed against a clock, and hold is not checked.
set_max_delay 850 -ignore_clock_latency -from [get_ports {core_rst_n evt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n evt_rst_n}]

# Clock crossings
# The event FIFO passes Gray pointers through two-flop synchronizers and its words are read only
# after their pointer has crossed. Every core_clk to evt_clk path is therefore bounded below one
# core_clk period instead of being timed between unrelated edges, and hold is not checked.
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks evt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks evt_clk]

# The same bound applies from evt_clk to core_clk (write pointer, FIFO words).
set_max_delay 850 -ignore_clock_latency -from [get_clocks evt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks evt_clk] -to [get_clocks core_clk]
