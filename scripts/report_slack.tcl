# run as: openroad -exit scripts/report_slack.tcl, with the CLOCK_CHECK_* variables set by scripts/report_slack.py

foreach lef $::env(CLOCK_CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CLOCK_CHECK_LIBS) { read_liberty $lib }
read_def $::env(CLOCK_CHECK_DEF)

set spef $::env(CLOCK_CHECK_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
cd $::env(CLOCK_CHECK_ROOT)
foreach sdc $::env(CLOCK_CHECK_SDC) { source $sdc }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ns
report_wns

# worst setup and hold, and the paths that give the thinnest hold
foreach kind {max min} {
    set ends [find_timing_paths -path_delay $kind -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -unique_paths_to_endpoint]
    set rows {}
    foreach end $ends {
        set path [$end path]
        lappend rows [list [expr {1e9 * [$end slack]}] [get_full_name [$end pin]] [get_full_name [$path pin]]]
    }
    foreach row $rows {
        lassign $row slack end_pin last_pin
        puts [format "SLACK_PATH %s %.3f %s" $kind $slack $end_pin]
    }
}
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 3

# enable of each clock gate at the gate's own clock pin; the spare islands' gates are tied off
if {$::env(REPORT_GATES)} {
    set gate_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
        set name [get_full_name $cell]
        if {[string match spare_* $name]} { continue }
        lappend gate_pins [get_pins $name/GATE]
        foreach end [find_timing_paths -to [get_pins $name/GATE] -path_delay max -group_path_count 1] {
            puts [format "GATE_PATH %.3f %s" [expr {1e9 * [$end slack]}] $name]
        }
    }
    report_checks -to $gate_pins -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 3
}
puts "SLACK_DONE"
