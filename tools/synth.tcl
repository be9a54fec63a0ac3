set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# registers keep their source names and polarity, so that equivalence and sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $::env(DESIGN) {*}$::env(RTL_SOURCES)
link_design $::env(DESIGN)

# the instantiated clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical {*u_gate* *u_scan_tap*}]

read_sdc $::env(SDC_FILE)

synthesize -stages $results/1_synth_stages

report_results > $reports/1_synth.rpt
report_cell_usage -flat > $reports/1_synth_cells.rpt
write_netlist -flat $results/1_synth.v

# standard cells alone, without macros and pads
set count 0
set area 0.0
set usage [open $reports/1_synth_cells.rpt]
foreach line [split [read $usage] \n] {
  if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+)$} $line -> cells cell_area name]
      && ![string match sg13g2_IOPad* $name]} {
    incr count $cells
    set area [expr {$area + $cell_area}]
  }
}
close $usage
set summary [open $reports/1_synth_area.rpt w]
puts $summary "standard_cells $count"
puts $summary "standard_cell_area_um2 [format %.1f $area]"
close $summary
