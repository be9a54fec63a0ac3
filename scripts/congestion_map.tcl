# run as: openroad -gui -exit scripts/congestion_map.tcl, with the MAP_* variables set by
# scripts/congestion_map.py; the routing heat map is filled only where the GUI is up

foreach lef $::env(MAP_LEFS) { read_lef $lef }
read_def $::env(MAP_DEF)
set out $::env(MAP_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# layers and adjustments as the route stage sets them
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $out/overflow.rpt
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $out/routing.csv

# region of a unit: the middle 70 % of its named cells in each direction, since some of its
# registers stand far off at the units they talk to
set pattern $::env(MAP_UNIT)
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set count [llength $xs]
if {$count == 0} {
  error "no instance matches $pattern"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.15 * ($count - 1))}]
set high [expr {int(0.85 * ($count - 1))}]
set region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
set stream [open $out/region.txt w]
puts $stream "unit $pattern"
puts $stream "cells $count"
puts $stream "box_um $region"
foreach inst [$block getInsts] {
  if {[string match BLOCK* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    puts $stream "macro_um [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $stream "macro_um [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $stream

# pictures: the core with the congestion map, and the unit's region and its surroundings, half the
# region's size on each side, with the unit's cells marked
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $region rx0 ry0 rx1 ry1
set margin_x [expr {($rx1 - $rx0) / 2.0}]
set margin_y [expr {($ry1 - $ry0) / 2.0}]
set view [list [expr {max($rx0 - $margin_x, [lindex $core_box 0])}] [expr {max($ry0 - $margin_y, [lindex $core_box 1])}] \
  [expr {min($rx1 + $margin_x, [lindex $core_box 2])}] [expr {min($ry1 + $margin_y, [lindex $core_box 3])}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1200 -area $core_box $out/congestion.png
save_image -width 1200 -area $view $out/unit_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
select -type Inst -name $pattern -highlight 0
save_image -width 1200 -area $view $out/unit.png
