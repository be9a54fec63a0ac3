# run as: openroad -exit scripts/check_capture_hold.tcl, with the CAPTURE_CHECK_* variables set by scripts/check_capture_hold.py

foreach lef $::env(CAPTURE_CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CAPTURE_CHECK_LIBS) { read_liberty $lib }
read_def $::env(CAPTURE_CHECK_DEF)

# parasitics
set spef $::env(CAPTURE_CHECK_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
cd $::env(CAPTURE_CHECK_ROOT)
source $::env(CAPTURE_CHECK_SDC)
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ns

set endpoints [llength [all_registers -data_pins]]
puts "CAPTURE_CHECK_ENDPOINTS $endpoints"
# the timer answers in seconds
puts "CAPTURE_CHECK_HOLD [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts "CAPTURE_CHECK_VIOLATORS [sta::endpoint_violation_count min]"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 3
puts "CAPTURE_CHECK_DONE"
