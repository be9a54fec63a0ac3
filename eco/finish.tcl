# ECO stage 4: checks, netlist, parasitics and timing of the spliced layout, as the flow's final stage
# does for release 1.1, without filler placement, since no cell changed
source flow/settings.tcl
set eco $::env(ECO_DIR)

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
read_def $eco/6_final.def
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $eco/6_final.rpt w]
set drc_report $eco/6_final_drc.rpt
source $::env(FINISH_HOOK)

# final views
write_db $eco/5_fill.odb
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $eco/6_final.v
write_sdc $eco/6_final.sdc

# parasitics, with the port nets left out as in the flow's final stage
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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $eco/6_final.typ_1p20V_25C.spef
write_spef -nets [get_nets $wired_nets] $nominal
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set input [open $nominal]
  set text [read $input]
  close $input
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$nominal has no capacitance unit of 1 PF"
  }
  set output [open $eco/6_final.$corner.spef w]
  puts -nonewline $output $text
  close $output
}

# extracted timing
read_spef -corner slow $eco/6_final.slow_1p08V_125C.spef
read_spef -corner fast $eco/6_final.fast_1p32V_m40C.spef
proc worst_slack_ns {corner kind} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}
foreach corner {slow fast} {
  puts $report "setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}
puts $report "total_negative_slack_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]"
puts $report "antenna_nets [check_antennas]"
close $report

# the new register and read paths
set new_pins {
  spare_019_cell00/D spare_019_cell02/D {u_core.u_register_file.irq$_DFF_PN0_/D}
  {u_core.u_spi_bridge.read_data[0]$_DFFE_PN0P_/D} {u_core.u_spi_bridge.read_data[1]$_DFFE_PN0P_/D}
  {u_core.u_spi_bridge.read_data[4]$_DFFE_PN0P_/D}
}
report_checks -path_delay max -to [get_pins $new_pins] -group_path_count 6 -format full_clock_expanded > $eco/6_final_paths.rpt
report_checks -path_delay min -to [get_pins $new_pins] -group_path_count 6 -format full_clock_expanded >> $eco/6_final_paths.rpt
report_checks -path_delay max -group_path_count 5 >> $eco/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $eco/6_final_paths.rpt
report_clock_skew > $eco/6_final_skew.rpt
