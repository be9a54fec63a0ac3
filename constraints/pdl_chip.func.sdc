set core_period 8.0

# release 3.0's 115 MHz (8.695 ns) is timed and built with CORE_PERIOD_NS; sign-off reads the nominal period
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
  set core_period $::env(CORE_PERIOD_NS)
}

# crossings and asynchronous pins settle within one core period
set crossing_bound $core_period

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# adc_clk
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]

# spi_sclk
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# report clocks
# the divided clock is defined on the test mux after the divider flop, because the tree builder
# fails on a generated clock placed on a register's own output
set report_mux [get_cells -hierarchical *u_report_clock_mux*]
set report_mux_out [get_pins -of_objects $report_mux -filter "direction == output"]
create_generated_clock -name report_div_clk -source [get_ports core_clk] -divide_by 2 $report_mux_out
create_generated_clock -name report_clk -source $report_mux_out -divide_by 1 [get_ports report_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock transition
# 0.35 ns at every pin of the clock networks; the board pins of the forwarded report clock are the
# pad's own, held to its tables instead
set_max_transition 0.35 -clock_path [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test pins
# functional operation holds the test clock muxes and the scan enables at their mission value
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# adc interface
set adc_inputs [get_ports {adc_a[*] adc_b[*] adc_c[*]}]
set_input_delay -clock adc_clk -max 5.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# report interface
set report_outputs [get_ports {report_data[*] report_valid}]
set_output_delay -clock report_clk -max 7.0 $report_outputs
set_output_delay -clock report_clk -min 0.0 $report_outputs

# spi interface
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# reset and interrupt
# rst_n is asserted without a clock and released through the reset synchronizers, so only its
# wire delay into the synchronizers and the spi frame logic is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# irq is a level that the host polls without a clock, so its register-to-pad delay is bounded instead
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# clock domain crossings
# the adc fifo crosses by gray pointers through two-flop synchronizers and its words are read only
# behind them, so the crossing needs a bound of one core period and no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# the fifo read pointer returns to the adc side through its own synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
# the spi bridge passes a request toggle through a two-flop synchronizer and holds its address and
# data until the acknowledge returns
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# the acknowledge toggle returns through a synchronizer, and the read data is held for more than
# 300 ns before the spi side loads it
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
