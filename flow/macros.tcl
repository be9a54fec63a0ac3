# macros sit on the routing grid, with a halo that keeps cells and repair buffers off their edges;
# the signal pins lie on the bottom edge, so R0 faces them down and MX up
proc place_macro_at {inst x y orient {pin_halo ""}} {
  set x [snap_down $x 0.48]
  set y [snap_down $y 0.42]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  set halo $::macro_halo
  set pin_halo [expr {$pin_halo eq "" ? $::macro_halo : $pin_halo}]
  if {$orient eq "R0"} {
    set_die_halo $inst [list $halo $pin_halo $halo $halo]
  } else {
    set_die_halo $inst [list $halo $halo $halo $pin_halo]
  }
  lappend ::report_lines "macro [$inst getName] [[$inst getMaster] getName] $orient [format %.3f $x] [format %.3f $y]"
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
               [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# south row
# each histogram pair is the 512x32 macro with its pins up, below the 512x16 with its pins down
set pair_lower [find_macro [lindex [dict get $histogram_pairs [lindex $south_row_pairs 0]] 0]]
lassign [macro_size $pair_lower] histogram_width histogram_height
set histogram_pair_height [expr {2.0 * $histogram_height + $histogram_channel}]
set row_gap [expr {($core_width - [llength $south_row_pairs] * $histogram_width) / ([llength $south_row_pairs] + 1)}]
if {$row_gap < $macro_gap} {
  error "south row gaps of [format %.1f $row_gap] um are below $macro_gap um"
}

proc place_histogram_pair {channel x y} {
  lassign [dict get $::histogram_pairs $channel] lower_pattern upper_pattern
  set lower [find_macro $lower_pattern]
  set upper [find_macro $upper_pattern]
  lassign [macro_size $lower] lower_width lower_height
  lassign [macro_size $upper] upper_width upper_height
  place_macro_at $lower $x $y MX $::histogram_pin_halo
  set upper_x [expr {$x + ($lower_width - $upper_width) / 2.0}]
  place_macro_at $upper $upper_x [expr {$y + $lower_height + $::histogram_channel}] R0 $::histogram_pin_halo
}

set row_x {}
set x [expr {$core_llx + $row_gap}]
foreach channel $south_row_pairs {
  place_histogram_pair $channel $x $core_lly
  lappend row_x $x
  set x [expr {$x + $histogram_width + $row_gap}]
}
set row_top [expr {$core_lly + $histogram_pair_height}]

# east arm, above the row's east end
place_histogram_pair $east_arm_pair [lindex $row_x end] [expr {$row_top + $macro_gap}]
set east_pair_top [expr {$row_top + $macro_gap + $histogram_pair_height}]

# west arm
# each ring-buffer pair faces its pins across a logic channel that opens west onto the pads
set ring_lower [find_macro [lindex [dict get $ring_pairs [lindex [dict keys $ring_pairs] 0]] 0]]
lassign [macro_size $ring_lower] ring_width ring_height
set ring_pair_height [expr {2.0 * $ring_height + $ring_channel}]
set ring_count [dict size $ring_pairs]
set column_room [expr {$core_ury - $row_top - $ring_count * $ring_pair_height}]
set column_gap [expr {min($macro_gap, $column_room / $ring_count)}]
if {$column_gap < $macro_halo} {
  error "ring-buffer pairs have [format %.1f $column_gap] um between them"
}

# the column stands off the core's west edge by a routing corridor inside the halo, because the
# nets that leave a ring-buffer channel southwards otherwise all turned through the strip between
# the core and the west pads, and global routing overflowed there by one track on about 100 edges
set column_x [expr {$core_llx + $west_corridor}]
set y [expr {$row_top + $column_gap}]
foreach {channel patterns} $ring_pairs {
  lassign $patterns lower_pattern upper_pattern
  place_macro_at [find_macro $lower_pattern] $column_x $y MX
  place_macro_at [find_macro $upper_pattern] $column_x [expr {$y + $ring_height + $ring_channel}] R0
  set channel_center($channel) [expr {$y + $ring_height + $ring_channel / 2.0}]
  set y [expr {$y + $ring_pair_height + $column_gap}]
}
set column_east [expr {$column_x + $ring_width}]

# pulse queue under the notch at the inner corner, pins down towards the correlator
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_macro} {
    continue
  }
  lassign [macro_size $inst] queue_width queue_height
  set queue_y [expr {$notch_y - $queue_height}]
  place_macro_at $inst [expr {$core_urx - $queue_width}] $queue_y R0
  if {$queue_y - $macro_gap < $east_pair_top} {
    error "the queue macro meets the east histogram pair"
  }
}

# every macro placed, none overlapping another's halo
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the plan"
  }
}
foreach first $macros {
  lassign [macro_box $first] ax0 ay0 ax1 ay1
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    lassign [macro_box $second] bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($dx, $dy) < $macro_halo - 1e-6} {
      error "macros [$first getName] and [$second getName] are [format %.1f [expr {max($dx, $dy)}]] um apart"
    }
  }
  if {$ax0 < $core_llx - 1e-6 || $ay0 < $core_lly - 1e-6 || $ax1 > $core_urx + 1e-6 || $ay1 > $core_ury + 1e-6
      || ($ax1 > $notch_x + 1e-6 && $ay1 > $notch_y + 1e-6)} {
    error "macro [$first getName] lies outside the L"
  }
}
lappend report_lines "south_row_gap_um [format %.1f $row_gap]"
lappend report_lines "ring_pair_gap_um [format %.1f $column_gap]"
