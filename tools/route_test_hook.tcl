# each test mode's hold on extracted wires; capture's constraints are read over shift's, which they
# override, as in the test-mode stage before routing. Only the endpoints under the margin are padded:
# by default the repair also pads every endpoint that meets it narrowly, which in release 3.0 took
# 1,635 buffers for 26 endpoints
foreach mode {shift capture} {
  read_sdc constraints/$::env(DESIGN).$mode.sdc
  repair_routed_timing -hold_margin [dict get $routed_test_hold_margins $mode] -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# markers left by the detailed router are mended in place, and the count that remains is recorded
puts $report "drc_markers [finish_route]"
