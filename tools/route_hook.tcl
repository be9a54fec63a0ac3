# repair on extracted wires, with the margins that the corner spread of the nominal rules needs
# (its repair_design step panicked, LPN-0009, when given a slew margin of its own); hold pads only the
# endpoints under the margin
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# setup again with the capacitance that sign-off's slow corner reads at +20% (1.344 times the nominal
# rules' wire capacitance, given as the share kept for fill), hold left as it stands
repair_routed_timing -setup_margin $routed_setup_margin -skip_hold -fill_share 0.0344 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# markers left by the detailed router are mended in place, and the count that remains is recorded
puts $report "drc_markers [finish_route]"
