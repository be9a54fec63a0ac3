source flow/settings.tcl

read_libraries
read_db $results/5_route_test.odb
set ::clock_tree_built 1
read_constraints

# functional setup after the test-mode repair
# that repair reads only the test modes' constraints, so functional setup at the slow corner is timed
# here on the stage's own extraction, and again with every capacitance 1.2 times larger, the estimate
# that stands for the fill's load; the stage fails on negative slack in either
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route_test.spef

set input [open $results/5_route_test.spef]
set text [read $input]
close $input
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
  error "$results/5_route_test.spef has no *C_UNIT line"
}
regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * 1.2}] $unit" text
set output [open $results/5_route_test.x1.2.spef w]
puts -nonewline $output $text
close $output
unset text

set report [open $reports/5_route_test_setup.rpt w]
set paths $reports/5_route_test_setup_paths.rpt
file delete $paths
set failed {}
foreach {scale spef} [list 1.0 $results/5_route_test.spef 1.2 $results/5_route_test.x1.2.spef] {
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
file delete $results/5_route_test.x1.2.spef

if {[llength $failed]} {
  error "functional setup at the slow corner is negative after the test-mode repair: [join $failed {, }]"
}
