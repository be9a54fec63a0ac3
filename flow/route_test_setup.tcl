source flow/settings.tcl

read_libraries
read_db $results/5_route_test.odb
set ::clock_tree_built 1
read_constraints
kit_via_resistance

# functional setup after the test-mode repair
# that repair reads only the test modes' constraints, so functional setup at the slow corner is timed
# here on the stage's own extraction. Sign-off extracts the slow corner with every capacitance 1.12
# times the nominal rules' (its SPEF's C_UNIT), and its margin at +20% is on top of that, so the stage
# times at 1.12 and at 1.344 times the nominal capacitance; it fails on negative slack in either. At the
# nominal 1.0 and 1.2 that this stage took before, a histogram select path whose weak drivers lose
# 0.5 ns for 20% more load read -0.031 ns at 1.2 while sign-off's parasitics at +20% read -0.306 ns.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route_test.spef

set input [open $results/5_route_test.spef]
set text [read $input]
close $input
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
  error "$results/5_route_test.spef has no *C_UNIT line"
}
set scaled {}
foreach scale {1.12 1.344} {
  regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" copy
  set output [open $results/5_route_test.x$scale.spef w]
  puts -nonewline $output $copy
  close $output
  lappend scaled $scale $results/5_route_test.x$scale.spef
}
unset text copy

set report [open $reports/5_route_test_setup.rpt w]
set paths $reports/5_route_test_setup_paths.rpt
file delete $paths
set failed {}
foreach {scale spef} $scaled {
  read_spef $spef
  set slack [sta::worst_slack -max]
  puts $report "func_setup_slack_slow_x${scale}_ns [format %.3f $slack]"
  puts $report "func_setup_tns_slow_x${scale}_ns [format %.3f [sta::total_negative_slack -max]]"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $paths
  if {$slack < 0} {
    lappend failed "x$scale [format %.3f $slack] ns"
  }
}
close $report
foreach {scale spef} $scaled {
  file delete $spef
}

if {[llength $failed]} {
  error "functional setup at the slow corner is negative after the test-mode repair: [join $failed {, }]"
}
