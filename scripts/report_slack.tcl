# run as: openroad -exit scripts/report_slack.tcl, with the CLOCK_CHECK_* variables set by scripts/report_slack.py

source [file join [file dirname [info script]] read_timing.tcl]
report_wns

# total negative slack and failing endpoints
foreach kind {max min} {
    puts [format "SLACK_TOTAL %s %.3f %d" $kind [expr {1e9 * [sta::total_negative_slack_cmd $kind]}] [sta::endpoint_violation_count $kind]]
}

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
# accumulate into the correlator's lane sums
if {$::env(REPORT_LANES) > 0} {
    set lane_pins [get_pins -of_objects [get_cells -hierarchical u_core.u_correlator.sums*] -filter "direction == input"]
    # the path ends are read out first, since a report in between frees them
    set lane_ends {}
    foreach end [find_timing_paths -to $lane_pins -path_delay max -group_path_count $::env(REPORT_LANES) -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend lane_ends [list [expr {1e9 * [$end slack]}] [get_full_name [$end pin]]]
    }
    foreach lane_end $lane_ends {
        lassign $lane_end slack end_pin
        sta::redirect_string_begin
        report_checks -to [get_pins $end_pin] -path_delay max
        set start "unknown"
        regexp {Startpoint: (\S+)} [sta::redirect_string_end] -> start
        puts [format "LANE_PATH %.3f %s %s" $slack $end_pin $start]
    }
    report_checks -to $lane_pins -path_delay max -group_path_count 1 -fields {slew cap input_pins fanout} -digits 3
}
puts "SLACK_DONE"
