# the grid tool rings the core's bounding box, so the ring is cut back to the L here and closed
# along the notch's two inner edges, and every strap that crossed the notch ends on that inner ring

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]

lassign [notch_box $block] notch_x notch_y core_urx core_ury
set r8_space [expr {round(5.0 * $dbu)}]

# ring offsets of each net from the core edge, taken from the east and north sides
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
        continue
      }
      if {[$sbox getTechLayer] eq $top1 && [$sbox xMin] > $core_urx} {
        set east($name) [list [expr {[$sbox xMin] - $core_urx}] [expr {[$sbox xMax] - $core_urx}]]
      }
      if {[$sbox getTechLayer] eq $top2 && [$sbox yMin] > $core_ury} {
        set north($name) [list [expr {[$sbox yMin] - $core_ury}] [expr {[$sbox yMax] - $core_ury}]]
      }
    }
  }
}
set band [tcl::mathfunc::max [lindex $east(VDD) 1] [lindex $east(VSS) 1] [lindex $north(VDD) 1] [lindex $north(VSS) 1]]

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# existing TopMetal1 to TopMetal2 via of the size of a crossing
proc crossing_via {width height} {
  foreach via [$::block getVias] {
    if {[$via getBottomLayer] ne $::top1 || [$via getTopLayer] ne $::top2} {
      continue
    }
    set box [$via getBBox]
    if {[$box dx] == $width && [$box dy] == $height} {
      return $via
    }
  }
  error "no TopMetal1 to TopMetal2 via of $width by $height"
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  lassign $east($name) east0 east1
  lassign $north($name) north0 north1
  set inner_row [list [expr {$notch_x + $east0}] [expr {$notch_y + $north0}] [expr {$core_urx + $east1}] [expr {$notch_y + $north1}]]
  set inner_column [list [expr {$notch_x + $east0}] [expr {$notch_y + $north0}] [expr {$notch_x + $east1}] [expr {$core_ury + $north1}]]
  set stubs {}

  foreach swire_all [$net getSWires] {
    foreach sbox [$swire_all getWires] {
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      if {$x1 <= $notch_x || $y1 <= $notch_y} {
        continue
      }
      set type [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        odb::dbSBox_destroy $sbox
        continue
      }
      set layer [$sbox getTechLayer]
      odb::dbSBox_destroy $sbox

      # upright wires on TopMetal1
      if {$layer eq $top1 && $y0 < $notch_y} {
        if {$x0 >= $notch_x + $band + $r8_space || $x0 > $core_urx} {
          set end [expr {$notch_y + $north1}]
          lappend stubs [list $top1 $x0 $y0 $x1 $end]
        } else {
          set end $notch_y
        }
        odb::dbSBox_create $swire_all $layer $x0 $y0 $x1 $end $type
        continue
      }

      # level wires on TopMetal2
      if {$layer eq $top2 && $x0 < $notch_x} {
        if {$y0 >= $notch_y + $band + $r8_space || $y0 > $core_ury} {
          set end [expr {$notch_x + $east1}]
          lappend stubs [list $top2 $x0 $y0 $end $y1]
        } else {
          set end $notch_x
        }
        odb::dbSBox_create $swire_all $layer $x0 $y0 $end $y1 $type
      }
    }
  }

  # inner ring along the notch
  odb::dbSBox_create $swire $top2 {*}$inner_row RING
  odb::dbSBox_create $swire $top1 {*}$inner_column RING

  foreach stub $stubs {
    set layer [lindex $stub 0]
    set wire [lrange $stub 1 end]
    set target [expr {$layer eq $top1 ? $inner_row : $inner_column}]
    set box [box_overlap $wire $target]
    if {$box ne {}} {
      lassign $box x0 y0 x1 y1
      set via [crossing_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] RING
    }
  }
  lassign [box_overlap $inner_row $inner_column] x0 y0 x1 y1
  set via [crossing_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] RING
}

# nothing of the grid below TopMetal1 may stay in the notch
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] >= $notch_x && [$sbox yMin] >= $notch_y && ![$sbox isVia]
          && [$sbox getTechLayer] ni [list $top1 $top2]} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
