# run as: openroad -exit scripts/report_sram_paths.tcl, with the CLOCK_CHECK_* variables set by scripts/report_sram_paths.py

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

# each macro: its clock arrival, its read paths' worst setup slack, and the clock arrival at the
# registers that capture its read data
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    # the BIST clocks are tied off
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set pin_name [get_property $pin lib_pin_name]
        if {[string match *_CLK $pin_name] && ![string match *BIST* $pin_name]} { lappend clock_pins $pin }
    }
    set arrivals [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
    set ends [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        puts "SRAM_PATHS_ERROR $name has no timed read path"
        continue
    }
    # path ends are read before any other query, which would free them
    set worst 1e9
    set end_pins {}
    foreach end $ends {
        set worst [expr {min($worst, 1e9 * [$end slack])}]
        lappend end_pins [get_full_name [$end pin]]
    }
    set first_capture 1e9
    foreach end_pin $end_pins {
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $end_pin]] -filter "is_register_clock"] {
            set first_capture [expr {min($first_capture, [get_property $pin arrival_max_rise])}]
        }
    }
    puts [format "SRAM_PATHS %s %.3f %.3f %.3f %d" $name [tcl::mathfunc::max {*}$arrivals] $first_capture $worst [llength $ends]]
}
puts "SRAM_PATHS_DONE"
