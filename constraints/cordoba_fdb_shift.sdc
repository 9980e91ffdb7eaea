# Cordoba-FDB scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name evt_clk -period 10000 [get_ports evt_clk]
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
# Shift holds test_mode and scan_en at 1, which opens every clock gate and selects SI on every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester keeps both reset pins high while it shifts. A low pin would clear the asynchronous
# synchronizer flops, which sit on no chain, and with test_mode at 1 would reset both domains.
set_case_analysis 1 [get_ports {core_rst_n evt_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Core chains and the core ports, 30% of the shift period each way
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 [get_ports {req_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {req_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 3000 [get_ports {res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Event chain and the event ports
set event [at_mean_arrival evt_clk]
set_input_delay {*}$event -max 3000 [get_ports {evt_valid evt_leaf* scan_in[8]}]
set_input_delay {*}$event -min 0 [get_ports {evt_valid evt_leaf* scan_in[8]}]
set_output_delay {*}$event -max 3000 [get_ports {evt_ready scan_out[8]}]
set_output_delay {*}$event -min 0 [get_ports {evt_ready scan_out[8]}]

# Clock crossings
# The tester drives the two clocks from separate pins, so every core_clk to evt_clk path keeps
# the functional bound of 850 ps in shift as well, and hold is not checked.
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks evt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks evt_clk]

# The same bound applies from evt_clk to core_clk.
set_max_delay 850 -ignore_clock_latency -from [get_clocks evt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks evt_clk] -to [get_clocks core_clk]
