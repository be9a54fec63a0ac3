# run as: openroad -exit scripts/timing_classes.tcl, with the CLOCK_CHECK_* variables set by scripts/timing_classes.py

source [file join [file dirname [info script]] read_timing.tcl]
report_wns

set kind $::env(CLASS_KIND)
set fields {input_pins fanout cap slew}

# masters of the macros, so that the report's cell names can be told apart
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set masters [$master getName] 1 }
}
foreach master [dict keys $masters] { puts "CLASS_MACRO_CELL $master" }

puts [format "CLASS_TOTAL %.3f %d" [expr {1e9 * [sta::total_negative_slack_cmd $kind]}] [sta::endpoint_violation_count $kind]]

# every endpoint under the limit, and at least the worst few whatever their slack
set worst [find_timing_paths -path_delay $kind -group_path_count $::env(CLASS_WORST) -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
set slacks [lsort -real [lmap end $worst { expr {1e9 * [$end slack]} }]]
set limit $::env(CLASS_BELOW)
if {[llength $slacks] >= $::env(CLASS_WORST)} {
    set limit [expr {max($limit, [lindex $slacks [expr {$::env(CLASS_WORST) - 1}]] + 0.0005)}]
} elseif {[llength $slacks] > 0} {
    set limit [expr {max($limit, [lindex $slacks end] + 0.0005)}]
}
set ends [find_timing_paths -path_delay $kind -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
puts [format "CLASS_EXPECTED %d %.4f" [llength $ends] $limit]
puts "CLASS_REPORT_BEGIN"
if {[llength $ends] > 0} {
    report_checks -path_delay $kind -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack -format full -fields $fields -digits 3
}
puts "CLASS_REPORT_END"

# interfaces: the report port against report_clk, and the bounded crossings and pins
if {$::env(CLASS_INTERFACES)} {
    set interfaces [list \
        report_data {-to {report_data[*]}} \
        report_valid {-to report_valid} \
        adc_to_core {-from adc_clk -to core_clk} \
        core_to_adc {-from core_clk -to adc_clk} \
        spi_to_core {-from spi_sclk -to core_clk} \
        core_to_spi {-from core_clk -to spi_sclk} \
        rst_n {-from rst_n} \
        irq {-to irq}]
    foreach {name selection} $interfaces {
        set from {}
        set to {}
        foreach {option target} $selection {
            if {[llength [get_clocks -quiet $target]]} {
                set objects [get_clocks $target]
            } else {
                set objects [get_ports $target]
            }
            if {$option eq "-from"} { set from [list -from $objects] } else { set to [list -to $objects] }
        }
        set found [find_timing_paths -path_delay $kind {*}$from {*}$to -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
        set failing [find_timing_paths -path_delay $kind {*}$from {*}$to -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        puts [format "INTERFACE_BEGIN %s %d %d" $name [llength $found] [llength $failing]]
        if {[llength $found] > 0} {
            report_checks -path_delay $kind {*}$from {*}$to -group_path_count 1 -format full -fields $fields -digits 3
        }
        puts "INTERFACE_END $name"
    }
}
puts "CLASS_DONE"
