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
read_db $results/5_fill.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]

proc worst_slack_ns {corner kind} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

# parasitics
# the sign-off run's own extraction is taken where it exists, so that the round repairs what sign-off saw
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_PARASITICS)/$name.spef
  if {![file exists $spef]} {
    set spef $results/6_final.$name.spef
  }
  read_spef -corner $corner $spef
}

set report [open $reports/7_eco.rpt w]
foreach corner {slow fast} {
  puts $report "before_setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "before_hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}

# repair round
# unchanged cells are locked, so that only new and resized cells move in legalization
set hold_margin 0.05
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

set_thread_count $::env(THREADS)
detailed_route -verbose 1
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set drc_report $reports/7_eco_drc.rpt
source $::env(FINISH_HOOK)
puts $report "antenna_nets [check_antennas]"

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $results/7_eco.v

# parasitics as in the final stage: port nets left out, slow and fast scaled from the nominal rules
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
set nominal $results/7_eco.typ_1p20V_25C.spef
write_spef -nets [get_nets $wired_nets] $nominal
foreach {corner name scale} {slow slow_1p08V_125C 1.12 fast fast_1p32V_m40C 0.88} {
  set input [open $nominal]
  set text [read $input]
  close $input
  regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
  set output [open $results/7_eco.$name.spef w]
  puts -nonewline $output $text
  close $output
  read_spef -corner $corner $results/7_eco.$name.spef
}
foreach corner {slow fast} {
  puts $report "setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}
close $report
