create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_input_transition 0.1 [get_ports core_clk]
set_max_transition 0.5 -clock_path [get_clocks core_clk]
