# run inside a timing session with the CLOCK_CHECK_* variables of report_slack.py

foreach lef $::env(CLOCK_CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CLOCK_CHECK_LIBS) { read_liberty $lib }
read_def $::env(CLOCK_CHECK_DEF)

# without parasitics the wires are estimated from the placement
set spef $::env(CLOCK_CHECK_SPEF)
if {$spef ne ""} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# a placed design has no tree yet, so its clocks stay ideal
set ::clock_tree_built [expr {$spef ne ""}]
cd $::env(CLOCK_CHECK_ROOT)
foreach sdc $::env(CLOCK_CHECK_SDC) { source $sdc }
if {$::clock_tree_built} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
}
if {$spef eq ""} {
    source $::env(CLOCK_CHECK_RC)
    estimate_parasitics -placement
}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ns
