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
read_db $results/5_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
source $::env(PLATFORM_DIR)/setRC.tcl

proc worst_slack_ns {corner kind} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

# hold in the test modes
# func mode bounds the adc and spi crossings without hold and times the adc pins against adc_clk,
# so neither the scan-in paths from the pins nor the crossings that capture puts on core_clk get
# hold repair there. The two test files differ only in scan_en, so the second read overrides the
# first; each is repaired in turn on the built tree.
set ::clock_tree_built 1
set report [open $reports/5_test_hold.rpt w]
# the routed scan hops come out up to 40 ps below this estimate at placement (the event report's
# serializer into its record registers), and 0.12 keeps hold in shift and capture at the fast
# corner above release 1.2's +0.054 and +0.028 ns after extraction
set hold_margin 0.12
foreach mode {shift capture} {
  read_sdc constraints/$::env(DESIGN).$mode.sdc
  estimate_parasitics -placement
  foreach corner {slow fast} {
    puts $report "${mode}_before_hold_slack_${corner}_ns [worst_slack_ns $corner min]"
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  estimate_parasitics -placement
  foreach corner {slow fast} {
    puts $report "${mode}_hold_slack_${corner}_ns [worst_slack_ns $corner min]"
    puts $report "${mode}_setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  }
}
check_placement
close $report

write_db $results/5_test_hold.odb
write_def $results/5_test_hold.def
