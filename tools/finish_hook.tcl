# opens, dead ends and rings by metal alone, and the router's own rule check with the fill cells in
puts $report "wiring_faults [check_wiring]"
detailed_route -check_only -output_drc $drc_report
set input [open $drc_report]
puts $report "drc_markers [regexp -all {violation type} [read $input]]"
close $input
