source flow/settings.tcl

read_libraries
read_db $results/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

# island width, from its widest row with a tie cell ahead of each group
set tie_master [$db findMaster $spare_tie]
set island_width 0
foreach row $spare_island_rows {
  set width 0
  foreach group $row {
    set width [expr {$width + [$tie_master getWidth]}]
    foreach cell $group {
      set width [expr {$width + [[$db findMaster $cell] getWidth]}]
    }
  }
  set island_width [expr {max($island_width, $width)}]
}

# sites from the floorplan's rows, grid points first, then islands for the rows out of their reach
set sites [exec python3 flow/spare_sites.py --def $results/3_pdn.def \
  --width [expr {double($island_width) / $dbu}] --rows [llength $spare_island_rows] \
  --row-height $row_height --site-width $site_width --pitch $spare_pitch --offset {*}$spare_offset \
  --snap $spare_snap --reach $spare_reach]
puts [lindex [split $sites \n] 0]

proc row_orient {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return [$row getOrient]
    }
  }
  error "no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set island 0
set spare_insts {}
set spare_nets {}
foreach line [split $sites \n] {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign $line x y
  set name [format "%s%03d" $spare_prefix $island]
  set x0 [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set cell_index 0
  set tie_index 0
  foreach row $spare_island_rows {
    set orient [row_orient $block $x0 $y]
    set x $x0
    foreach group $row {
      set tie [odb::dbInst_create $block $tie_master "${name}_tie$tie_index"]
      set net [odb::dbNet_create $block "${name}_low$tie_index"]
      incr tie_index
      [$tie findITerm L_LO] connect $net
      lappend spare_insts $tie
      lappend spare_nets $net
      set placed [list $tie]
      set loads 0
      foreach cell $group {
        set master [$db findMaster $cell]
        set inst [odb::dbInst_create $block $master [format "%s_cell%02d" $name $cell_index]]
        incr cell_index
        foreach pin [input_pins $master] {
          [$inst findITerm $pin] connect $net
          incr loads
        }
        lappend spare_insts $inst
        lappend placed $inst
      }
      if {$loads > $spare_tie_fanout} {
        error "$name: a tie cell holds $loads pins"
      }
      foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
    }
    set y [expr {$y + $row_dbu}]
  }
  incr island
}

# left alone by repair, which would otherwise remove cells whose outputs are open
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
global_connect

set report [open $reports/3_spares.rpt w]
puts $report "islands $island"
puts $report "spare_cells [llength $spare_insts]"
set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "spare_area_um2 [format %.1f $area]"
puts $report "island_width_um [format %.2f [expr {double($island_width) / $dbu}]]"
close $report

write_db $results/3_spares.odb
write_def $results/3_spares.def
