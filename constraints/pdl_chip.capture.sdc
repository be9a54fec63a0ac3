set capture_period 40.0

# core_clk
# in capture the test muxes hold every domain on core_clk, so the adc fifo, spi bridge and report
# paths that func mode bounds as crossings are ordinary single-clock paths here and need hold
create_clock -name core_clk -period $capture_period [get_ports core_clk]

# report clock
create_generated_clock -name report_clk -source [get_ports core_clk] -divide_by 1 [get_ports report_clk]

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
# capture keeps the test muxes on core_clk and lets the functional D inputs through
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester holds rst_n high and spi_cs_n low through shift and capture alike
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports spi_cs_n]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# tester inputs and outputs
set tester_inputs [get_ports {adc_a[*] adc_b[*] adc_c[*] spi_mosi}]
set_input_delay -clock core_clk -max 20.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs

set tester_outputs [get_ports {report_data[*] report_valid spi_miso irq}]
set_output_delay -clock core_clk -max 20.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
