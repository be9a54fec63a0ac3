# repair on extracted wires, with the margins that the corner spread of the nominal rules needs
# (its repair_design step panicked, LPN-0009, when given a slew margin of its own)
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# markers left by the detailed router are mended in place, and the count that remains is recorded
puts $report "drc_markers [finish_route]"
