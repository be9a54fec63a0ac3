source flow/settings.tcl

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/5_route.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
source $::env(PLATFORM_DIR)/setRC.tcl
kit_via_resistance

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock Metal4-Metal5
source $::env(ROUTE_LAYERS_HOOK)

proc worst_slack_ns {corner kind} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

# hold in the test modes on extracted wires
# before routing, the placement estimate put 270 fF on the adc_a[8] pad net against 155 fF extracted,
# which made the delay cells behind the pads look twice as slow, and the pin paths in shift came out
# 0.24 ns below the figure that the test-mode stage had repaired to. This session reads only the test
# modes' constraints, since functional clocks and pin budgets left beside them gave the test modes
# setup paths of -17.6 ns. Each mode's margin keeps the fast corner above release 2.0's floors once
# sign-off takes 12 % off the wire capacitance, +0.075 ns in shift and +0.057 ns in capture. With only
# the endpoints under the margin padded, 0.1 ns left +0.100 ns in both modes in this timing, which
# sign-off's parasitics read as +0.084 ns in shift but +0.056 ns in capture (histogram_b's count macro
# enable, release 4.0's first layout). Capture's margin is therefore 0.12 ns, which put in 63 buffers
# and left +0.092 ns there; 0.15 ns in capture put in 1,041 for +0.106 ns, and 0.15 ns in shift too
# another 954 that the shift floor does not need.
set report [open $reports/5_route_test.rpt w]
set routed_test_hold_margins {shift 0.1 capture 0.12}
without_lower_ring_cells {
  source $::env(ROUTE_TEST_HOOK)
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach mode {shift capture} {
  read_sdc constraints/$::env(DESIGN).$mode.sdc
  foreach corner {slow fast} {
    puts $report "${mode}_hold_slack_${corner}_ns [worst_slack_ns $corner min]"
  }
}
puts $report "antenna_nets [check_antennas -report_file $reports/5_route_test_antenna.rpt]"
close $report

write_db $results/5_route_test.odb
write_def $results/5_route_test.def
