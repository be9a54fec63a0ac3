source flow/settings.tcl

read_libraries
read_db $results/3_spares.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# the scan taps hold a constant until the stitch, so repair would remove them
set_dont_touch [get_cells $scan_tap_pattern]

# each constant pin gets its own tie cell, which the placer then sets beside it: synthesis shares
# one tie net over every macro's BIST, mask and spare pins, and the buffered tree that repair built
# on it broke the macro pins' slew limits at the slow corner
repair_tie_fanout

# first placement, for the stitch and the scan enable tree, before repair buffers any of it
global_placement -density $place_density

source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl

global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
set slack_before_repair [sta::worst_slack -max]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# utilization over the L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [notch_box $block] x0 y0 x1 y1
set l_area [expr {(double([$core dx]) * [$core dy] - double($x1 - $x0) * ($y1 - $y0)) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getType] {
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
  }
}

estimate_parasitics -placement
set report [open $reports/4_place.rpt w]
puts $report "worst_slack_before_repair_ns [format %.3f $slack_before_repair]"
puts $report "worst_slack_ns [format %.3f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "standard_cells $cell_count"
puts $report "standard_cell_area_um2 [format %.1f $cell_area]"
puts $report "utilization_l_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]"
close $report
report_checks -path_delay max -group_path_count 5 > $reports/4_place_paths.rpt

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $results/4_place.v
