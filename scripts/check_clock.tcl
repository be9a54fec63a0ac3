# run as: openroad -exit scripts/check_clock.tcl, with the CLOCK_CHECK_* variables set by scripts/check_clock.py

set clock_name $::env(CLOCK_CHECK_CLOCK)

# layout and libraries
foreach lef $::env(CLOCK_CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CLOCK_CHECK_LIBS) { read_liberty $lib }
read_def $::env(CLOCK_CHECK_DEF)

# parasitics
set spef $::env(CLOCK_CHECK_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# record the clock slew limits while the constraints are read
set clock_slew_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-}]
        set value [lindex $words 0]
        foreach object [concat {*}[lrange $words 1 end]] {
            set clocks [expr {[string match *_p_Clock $object] ? [list $object] : [get_clocks -quiet $object]}]
            foreach clock $clocks { dict set ::clock_slew_limits [get_name $clock] $value }
        }
    }
    uplevel 1 [list real_set_max_transition {*}$args]
}

set ::clock_tree_built 1
cd $::env(CLOCK_CHECK_ROOT)
foreach sdc $::env(CLOCK_CHECK_SDC) { source $sdc }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ns

if {[llength [get_clocks -quiet $clock_name]] == 0} {
    puts "CLOCK_CHECK_ERROR no clock $clock_name"
    exit 1
}

# sinks: clock pins of registers and macros that drive no clock themselves
proc drives_clock {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin is_register_clock]} { dict set sinks [get_full_name $pin] $pin }
    }
}

set counted 0
dict for {name pin} $sinks {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clock_name ni $clocks} continue
    if {[drives_clock [get_cells -of_objects $pin]]} continue
    puts "CLOCK_CHECK_SINK $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [join $clocks ,]"
    incr counted
}
puts "CLOCK_CHECK_SINKS $counted"

# slew on every pin of the clock network, where the constraints limit it
dict for {clock value} $clock_slew_limits { puts "CLOCK_CHECK_LIMIT $clock $value" }
if {[dict size $clock_slew_limits]} {
    foreach pin [get_pins -hierarchical *] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set limit {}
        foreach clock $clocks {
            if {[dict exists $clock_slew_limits $clock]} { lappend limit [dict get $clock_slew_limits $clock] }
        }
        if {![llength $limit]} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        puts "CLOCK_CHECK_SLEW [get_full_name $pin] [get_property $pin slew_max] [tcl::mathfunc::min {*}$limit] $cell"
    }
}
puts "CLOCK_CHECK_DONE"
