source flow/settings.tcl

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/5_route_test.odb
set ::clock_tree_built 1
read_constraints
kit_via_resistance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill cells
# decap cells are left out, because they break the kit's rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set report [open $reports/6_final.rpt w]
set drc_report $reports/6_final_drc.rpt
source $::env(FINISH_HOOK)

# final views
# the database and the DEF are written ahead of extraction, which drops the router's patches
write_db $results/5_fill.odb
write_def $results/6_final.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $results/6_final.v
write_sdc $results/6_final.sdc

# parasitics
# the port nets join the bond pads to the pad cells by abutment and carry no wire, but extraction
# counts the pad cells' own pin metal on them (1.5 pF against the 0.22 pF in the pad's Liberty),
# so they are left out of the files
set port_nets {}
foreach bterm [$block getBTerms] {
  dict set port_nets [[$bterm getNet] getName] 1
}
set wired_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $port_nets [$net getName]]} {
    lappend wired_nets [$net getName]
  }
}

# the kit's extraction rules are nominal, so the slow and fast files scale capacitance by the
# spread of its other rule sets (12 % up and down)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $results/6_final.typ_1p20V_25C.spef
write_spef -nets [get_nets $wired_nets] $nominal
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set input [open $nominal]
  set text [read $input]
  close $input
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set output [open $results/6_final.$corner.spef w]
  puts -nonewline $output $text
  close $output
}

# extracted timing
read_spef -corner slow $results/6_final.slow_1p08V_125C.spef
read_spef -corner fast $results/6_final.fast_1p32V_m40C.spef
proc worst_slack_ns {corner kind} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}
foreach corner {slow fast} {
  puts $report "setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}
puts $report "total_negative_slack_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]"

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [$master getType] eq "CORE_ANTENNACELL"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
  }
}
puts $report "standard_cells $cell_count"
puts $report "standard_cell_area_um2 [format %.1f $cell_area]"
puts $report "antenna_nets [check_antennas]"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/6_final_paths.rpt
report_clock_skew > $reports/6_final_skew.rpt
