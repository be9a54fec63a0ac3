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

# read-data guides
# A histogram's whole update stage (read-data registers, forward select, the adds, d_charge and
# d_count and the forwarding registers) goes as one exclusive group into the channel between its
# two macros, since the 512x32 macro's read pins span 647 um and registers held at each pin would
# move that wire into the one-cycle add. No other logic shares that channel but the tie cells of the
# macros' constant pins, which would otherwise stand at its ends and run some 140 nets along it.
# The registers that take the pulse queue's read data are guided, window by window along its pin
# edge, into a strip beyond the pin-side halo. The ring buffers' read-data registers can be guided
# the same way, each window kept for them alone (ring_read_guides), but that is off: on a trial
# placement those windows crowded the global routes at the ring channels' mouths (2,209 overflowing
# edges), and the ring reads are left to placement and the balanced tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set strip_depth 30.0
set pin_window 200.0
set ring_read_guides 0
set update_stage {c_magnitude c_select c_update d_charge d_count e_charge e_count f_charge f_count}

source flow/place_guides.tcl

set guide_lines {}
foreach {channel patterns} $histogram_pairs {
  lassign [lmap pattern $patterns {find_macro_named $pattern}] charge count
  set unit [string range [wrapper_of $charge] 0 end-[string length .u_charge]]
  set registers [registers_named [concat [list [wrapper_of $charge].rdata [wrapper_of $count].rdata] \
    [lmap name $update_stage {string cat $unit . $name}]]]
  set stage_ends [registers_named [list $unit.d_charge $unit.d_count]]
  set ties [concat [macro_ties $charge] [macro_ties $count]]
  guide histogram_$channel [pair_channel $charge $count] [concat $registers [data_cone $stage_ends] $ties] EXCLUSIVE
}
foreach {channel patterns} [expr {$ring_read_guides ? $ring_pairs : {}}] {
  lassign [lmap pattern $patterns {find_macro_named $pattern}] lower upper
  guide_at_pins ring_$channel [pair_channel $lower $upper] \
    [registers_named [list [wrapper_of $lower].rdata [wrapper_of $upper].rdata]] EXCLUSIVE
}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $queue_macro} {
    guide_at_pins queue [pin_strip $macro $strip_depth] [registers_named [list [wrapper_of $macro].rdata]]
  }
}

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
foreach line $guide_lines {
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 5 > $reports/4_place_paths.rpt

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $results/4_place.v
