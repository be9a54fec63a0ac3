set io_offset [expr {$seal_ring_width + $seal_clearance + $bond_pad_size}]

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad"
}

# supply pads are taken from a pool for each kind, those named after the side first
foreach {kind master} $pad_masters {
  set supply_pool($kind) [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
}

proc take_pad {name side} {
  if {![info exists ::supply_pool($name)]} {
    return [pad_of_port $name]
  }
  if {[llength $::supply_pool($name)] == 0} {
    error "no $name pad left"
  }
  set index [lsearch -glob $::supply_pool($name) *_${side}*]
  if {$index < 0} {
    set index 0
  }
  set inst [$::block findInst [lindex $::supply_pool($name) $index]]
  set ::supply_pool($name) [lreplace $::supply_pool($name) $index $index]
  return $inst
}

# centres of the pad groups, along each side from its lower or left end
set row_gap_centers {}
for {set i 0} {$i <= [llength $row_x]} {incr i} {
  lappend row_gap_centers [expr {$core_llx + $row_gap / 2.0 + $i * ($histogram_width + $row_gap)}]
}
set pad_anchor [dict create \
  west,low $channel_center(c) \
  west,ring_a $channel_center(a) \
  west,high $channel_center(b) \
  north,supply [expr {$core_llx + $ring_width / 2.0}] \
  north,ring_b [expr {($column_east + $notch_x) / 2.0}] \
  south,gap_west [lindex $row_gap_centers 0] \
  south,supply_west [expr {[lindex $row_x 0] + $histogram_width / 2.0}] \
  south,gap_middle [lindex $row_gap_centers 1] \
  south,supply_east [lindex $row_gap_centers end] \
  east,low [expr {$core_lly + $histogram_pair_height / 2.0}] \
  east,control [expr {($row_top + $notch_y) / 2.0}] \
  east,supply [expr {$notch_y - $pad_pitch}]]

# pads keep a filler between them, and north and east pads stay clear of the notch
set row_start [expr {$io_offset + $pad_row_depth + $pad_gap}]
set row_end [dict create \
  west [expr {$die_width - $io_offset - $pad_row_depth - $pad_gap}] \
  south [expr {$die_width - $io_offset - $pad_row_depth - $pad_gap}] \
  north [expr {$notch_x - $pad_gap}] \
  east [expr {$notch_y - $pad_gap}]]
set io_rows {west IO_WEST north IO_NORTH south IO_SOUTH east IO_EAST}

foreach {side groups} $pad_groups {
  set pads {}
  set wanted {}
  set supply {}
  foreach {group names} $groups {
    set center [dict get $pad_anchor $side,$group]
    set count [llength $names]
    set i 0
    foreach name $names {
      lappend pads [take_pad $name $side]
      lappend supply [dict exists $pad_masters $name]
      lappend wanted [expr {$center + ($i - ($count - 1) / 2.0) * $pad_pitch - $pad_width / 2.0}]
      incr i
    }
  }

  # signal pads may abut, a supply pad keeps a filler to each neighbour
  set count [llength $pads]
  set steps {}
  for {set i 1} {$i < $count} {incr i} {
    set apart [expr {[lindex $supply $i] || [lindex $supply [expr {$i - 1}]]}]
    lappend steps [expr {$pad_width + ($apart ? $pad_gap : 0.0)}]
  }
  set last [expr {[dict get $row_end $side] - $pad_width}]
  if {$row_start + [tcl::mathop::+ 0 {*}$steps] > $last} {
    error "the $side side has no room for $count pads"
  }
  set place $wanted
  for {set i 0} {$i < $count} {incr i} {
    set low [expr {$i == 0 ? $row_start : [lindex $place [expr {$i - 1}]] + [lindex $steps [expr {$i - 1}]]}]
    lset place $i [expr {max([lindex $place $i], $low)}]
  }
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set high [expr {$i == $count - 1 ? $last : [lindex $place [expr {$i + 1}]] - [lindex $steps $i]}]
    lset place $i [expr {min([lindex $place $i], $high)}]
  }

  foreach inst $pads position $place {
    place_pad -row [dict get $io_rows $side] -location [snap_down $position 1.0] [$inst getName]
  }
}

place_corners sg13g2_Corner
place_io_fill -row IO_NORTH {*}$io_fillers
place_io_fill -row IO_SOUTH {*}$io_fillers
place_io_fill -row IO_EAST {*}$io_fillers
place_io_fill -row IO_WEST {*}$io_fillers
connect_by_abutment

# bond pads outside the pad cells
set signal_and_supply_pads [lmap inst [$block getInsts] {
  expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] {*}$signal_and_supply_pads

# signal ports stand on their bond pads' Metal5, which the pad stacks from Metal2 up, so that no
# signal shape lies above Metal5; supply ports stay on TopMetal2 with the grid
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach rect [lsort -unique $rects] {
      odb::dbBox_create $moved $port_layer {*}$rect
    }
    $moved setPlacementStatus $status
  }
}
remove_io_rows

global_connect

# clearances on every side
foreach side {west east south north} {
  set bond_edge {}
  set pad_edge {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set outer [dict get [dict create west $x0 south $y0 east [expr {$die_width - $x1}] north [expr {$die_width - $y1}]] $side]
    set inner [dict get [dict create west $x1 south $y1 east [expr {$die_width - $x0}] north [expr {$die_width - $y0}]] $side]
    set on_side [dict get [dict create west [expr {$x1 < $core_llx}] east [expr {$x0 > $core_urx}] \
                   south [expr {$y1 < $core_lly}] north [expr {$y0 > $core_ury}]] $side]
    if {!$on_side} {
      continue
    }
    if {$type eq "bondpad_70x70"} {
      lappend bond_edge $outer
    } elseif {[string match sg13g2_IOPad* $type]} {
      lappend pad_edge $inner
    }
  }
  set core_edge [dict get [dict create west $core_llx south $core_lly east [expr {$die_width - $core_urx}] \
                   north [expr {$die_width - $core_ury}]] $side]
  lappend report_lines "clearance_seal_to_bond_um $side [format %.2f [expr {[tcl::mathfunc::min {*}$bond_edge] - $seal_ring_width}]]"
  lappend report_lines "clearance_pad_to_core_um $side [format %.2f [expr {$core_edge - [tcl::mathfunc::max {*}$pad_edge]}]]"
}
