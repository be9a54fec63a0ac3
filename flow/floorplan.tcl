source flow/settings.tcl

read_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# cell and macro area at synthesis
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getType] {
    CORE* { set cell_area [expr {$cell_area + $area}] }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
  }
}

# core outline
# the L keeps (1 - notch_share^2) of its bounding box for cells and macros
set l_share [expr {1.0 - $notch_share * $notch_share}]
set core_width [expr {sqrt(($cell_area + $macro_area) / $target_utilization / $l_share)}]
set utilization_width $core_width

# the west arm must still hold the histogram row and the ring-buffer pairs with full gaps
proc pair_height {patterns channel} {
  lassign [macro_size [find_macro [lindex $patterns 0]]] width lower
  lassign [macro_size [find_macro [lindex $patterns 1]]] width upper
  return [expr {$lower + $upper + $channel}]
}
set macro_width [expr {[pair_height [dict get $histogram_pairs [lindex $south_row_pairs 0]] $histogram_channel]
                       + [dict size $ring_pairs] * $macro_gap}]
foreach {channel patterns} $ring_pairs {
  set macro_width [expr {$macro_width + [pair_height $patterns $ring_channel]}]
}
set core_width [expr {max($core_width, $macro_width)}]

if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
}
set core_width [snap_up $core_width $row_height]

# die from the core outward
# the core's corner lies on the site grid across and on the row grid upwards
set side_depth [expr {$seal_ring_width + $seal_clearance + $bond_pad_size + $pad_row_depth + $core_margin}]
set die_width [snap_up [expr {$core_width + 2.0 * $side_depth}] $placement_grid]

# a side whose pads need more room than the core gives makes the die pad-limited
set pad_limited_width 0.0
foreach side {west south} {
  set names [concat {*}[dict values [dict get $pad_groups $side]]]
  set length [expr {[llength $names] * $pad_width}]
  set previous ""
  foreach name $names {
    if {$previous ne "" && ([dict exists $pad_masters $name] || [dict exists $pad_masters $previous])} {
      set length [expr {$length + $pad_gap}]
    }
    set previous $name
  }
  set needed [expr {$length + 2.0 * ($seal_ring_width + $seal_clearance + $bond_pad_size + $pad_row_depth + $pad_gap)}]
  set pad_limited_width [expr {max($pad_limited_width, $needed)}]
}
set die_width [expr {max($die_width, [snap_up $pad_limited_width $placement_grid])}]
set core_llx [snap_down [expr {($die_width - $core_width) / 2.0}] $site_width]
set core_lly [snap_down [expr {($die_width - $core_width) / 2.0}] $row_height]
set core_urx [expr {$core_llx + [snap_down $core_width $site_width]}]
set core_ury [expr {$core_lly + $core_width}]

# the notch corner lies on a row boundary and a site boundary
set notch_width [expr {$core_width * $notch_share}]
set notch_x [expr {$core_llx + [snap_down [expr {$core_width - $notch_width}] $site_width]}]
set notch_y [expr {$core_lly + [snap_down [expr {$core_width - $notch_width}] $row_height]}]

initialize_floorplan \
  -die_area [list 0 0 $die_width 0 $die_width $die_width 0 $die_width] \
  -core_area [list $core_llx $core_lly $core_urx $core_lly $core_urx $notch_y \
                $notch_x $notch_y $notch_x $core_ury $core_llx $core_ury] \
  -site $site

foreach {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

set report_lines {}
source flow/macros.tcl
source flow/pads.tcl

# notch keep-out
set notch_area [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                     [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_area
foreach layer_name $notch_blocked_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}$notch_area
}

# rows under the macros and their halos, which are narrow on the pin side
proc remove_rows_within {x0 y0 x1 y1} {
  set site_step [expr {round($::site_width * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $site_step}]
    if {$left_sites >= $::row_min_sites} {
      odb::dbRow_create $::block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left_sites $site_step
    }
    set right_x [expr {$row_x + (($x1 - $row_x + $site_step - 1) / $site_step) * $site_step}]
    set right_sites [expr {($row_end - $right_x) / $site_step}]
    if {$right_sites >= $::row_min_sites} {
      odb::dbRow_create $::block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $site_step
    }
  }
}

set row_min_sites 10
foreach inst $macros {
  set box [$inst getBBox]
  lassign [lmap value [die_halo $inst] {expr {round($value * $dbu)}}] left bottom right top
  remove_rows_within [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
}

source flow/scan_swap.tcl

# outline report
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set l_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - ($core_urx - $notch_x) * ($core_ury - $notch_y)}]
set report [open $reports/2_floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_at_utilization_um [format %.2f $utilization_width]"
puts $report "core_width_for_macros_um [format %.2f $macro_width]"
puts $report "core_width_um [format %.2f $core_width]"
puts $report "notch_corner_um [format %.2f $notch_x] [format %.2f $notch_y]"
puts $report "die_width_um [format %.2f $die_width]"
puts $report "pad_limited_width_um [format %.2f $pad_limited_width]"
puts $report "die_area_um2 [format %.1f [expr {$die_width * $die_width}]]"
puts $report "l_area_um2 [format %.1f $l_area]"
puts $report "utilization_l_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]"
puts $report "row_area_um2 [format %.1f $row_area]"
foreach line $report_lines {
  puts $report $line
}
close $report

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
