# A 20 ps clock, which no register path can meet
create_clock -name core_clk -period 20 [get_ports core_clk]
set_input_delay 5 -clock core_clk [get_ports req_valid]
set_output_delay 5 -clock core_clk [get_ports res_valid]
