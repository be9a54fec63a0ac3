# Every Metal1 rail reaches its net's TopMetal1 straps through a via stack at each crossing, at the
# core's strap pitch, as the rows away from the macros do. Where the rows come within 10 um of a
# charge macro's pin edge, the grid generator leaves the three rails nearest the macro without a
# stack over the macro's whole width (and two rails at the top of one ring-buffer channel), and warns
# of each. The macro grids are the cause: without them the generator stacks every crossing, and
# neither narrowing their halos to 0, nor taking the grid over the supply pins only, nor shifting
# their Metal5 stripes changed it, although no shape of the grid lies in the stacks' way there.
# Each missing stack is copied here from a stack of the same net's grid, Metal1 to TopMetal1 with its
# Metal5 patch, after the free room around it has been checked; a crossing that is not free is an
# error. The stage then fails if any rail still meets a strap of its net without a stack.

set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set stack_clearance [expr {round(1.0 * $dbu)}]

proc sbox_center {sbox} {
  if {[$sbox isVia]} {
    return [$sbox getViaXY]
  }
  return [list [$sbox xCenter] [$sbox yCenter]]
}

# the crossings of each rail with its net's straps, and the stacks already there
proc rail_crossings {net} {
  set rails {}
  set straps {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[[$sbox getBlockVia] getBottomLayer] eq [$::tech findLayer Metal1]} {
          dict set stacks [sbox_center $sbox] 1
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "Metal1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      } elseif {$layer eq "TopMetal1" && [$sbox getWireShapeType] eq "STRIPE" && [$sbox getDY] > [$sbox getDX]} {
        lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  set crossings {}
  foreach rail $rails {
    lassign $rail x0 x1 y
    foreach strap $straps {
      lassign $strap x sy0 sy1
      # a stack needs the whole strap width on the rail
      if {$x - $::strap_half >= $x0 && $x + $::strap_half <= $x1 && $y > $sy0 && $y < $sy1} {
        lappend crossings [list $x $y [dict exists $stacks [list $x $y]]]
      }
    }
  }
  return $crossings
}

# the shapes of one stack of the net, relative to its centre: the vias from Metal1 up and the Metal5 patch
proc stack_template {net} {
  set by_point [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict lappend by_point [sbox_center $sbox] [list via [$sbox getBlockVia]]
      } elseif {[$sbox getWireShapeType] eq "DRCFILL"} {
        dict lappend by_point [sbox_center $sbox] [list fill [$sbox getTechLayer] [$sbox getDX] [$sbox getDY]]
      }
    }
  }
  # a stack of a core strap, whose via onto TopMetal1 is as wide as the strap: those of the core ring are wider
  set wanted [expr {[llength $::stack_layers]}]
  foreach point [dict keys $by_point] {
    set shapes [dict get $by_point $point]
    set bottoms {}
    set widths {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        set bottom [[[lindex $shape 1] getBottomLayer] getName]
        lappend bottoms $bottom
        if {$bottom eq "Metal5"} {
          lappend widths [[[lindex $shape 1] getBBox] getDX]
        }
      }
    }
    if {[lsort $bottoms] eq [lsort $::stack_layers] && [llength $shapes] == $wanted + 1
        && [lsort -unique $widths] eq [list [expr {2 * $::strap_half}]]} {
      return $shapes
    }
  }
  error "no Metal1 to TopMetal1 stack of a strap's width with its patch on [$net getName] to copy"
}

# the bounding box of a stack at x y on the lower layers, grown by the clearance
proc stack_box {template x y} {
  set half_x 0
  set half_y 0
  foreach shape $template {
    if {[lindex $shape 0] eq "via"} {
      set box [[lindex $shape 1] getBBox]
      set half_x [expr {max($half_x, [$box dx] / 2)}]
      set half_y [expr {max($half_y, [$box dy] / 2)}]
    } else {
      set half_x [expr {max($half_x, [lindex $shape 2] / 2)}]
      set half_y [expr {max($half_y, [lindex $shape 3] / 2)}]
    }
  }
  set c $::stack_clearance
  return [list [expr {$x - $half_x - $c}] [expr {$y - $half_y - $c}] [expr {$x + $half_x + $c}] [expr {$y + $half_y + $c}]]
}

# every grid shape on Metal2 to Metal5, and the macros, that a new stack must keep clear of
proc stack_obstacles {} {
  set obstacles {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {[[$via getBottomLayer] getName] in $::stack_layers} {
            lappend obstacles [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        } elseif {[[$sbox getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}} {
          lappend obstacles [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

proc boxes_meet {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set strap_half [expr {round($strap_width * $dbu / 2)}]

# rail_stacks_repair 0 leaves the grid as the generator built it, so that the check alone judges it
if {![info exists rail_stacks_repair]} {
  set rail_stacks_repair 1
}
set obstacles [stack_obstacles]
set added {}
set blocked {}
foreach name [expr {$rail_stacks_repair ? {VDD VSS} : {}}] {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set template [stack_template $net]
  foreach crossing [rail_crossings $net] {
    lassign $crossing x y stacked
    if {$stacked} {
      continue
    }
    set box [stack_box $template $x $y]
    set free 1
    foreach obstacle $obstacles {
      if {[boxes_meet $box $obstacle]} {
        set free 0
        break
      }
    }
    if {!$free} {
      lappend blocked "$name [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]"
      continue
    }
    foreach shape $template {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $shape 1] $x $y STRIPE
      } else {
        lassign $shape kind layer dx dy
        odb::dbSBox_create $swire $layer [expr {$x - $dx / 2}] [expr {$y - $dy / 2}] [expr {$x + $dx / 2}] [expr {$y + $dy / 2}] DRCFILL
      }
    }
    lappend obstacles $box
    lappend added "$name [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]"
  }
}

# every crossing of a rail with a strap of its net now holds a stack, or the stage fails
set missing {}
foreach name {VDD VSS} {
  foreach crossing [rail_crossings [$block findNet $name]] {
    lassign $crossing x y stacked
    if {!$stacked} {
      lappend missing "$name [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]]"
    }
  }
}
set rails_report [open $reports/3_pdn_rails.rpt w]
puts $rails_report "stacks_added [llength $added]"
foreach line $added {
  puts $rails_report "added $line"
}
puts $rails_report "crossings_without_stack [llength $missing]"
foreach line $missing {
  puts $rails_report "missing $line"
}
close $rails_report
if {[llength $missing]} {
  error "[llength $missing] crossings of a rail with a strap of its net have no via stack ([llength $blocked] not free), first: [lindex $missing 0]; see $reports/3_pdn_rails.rpt"
}
