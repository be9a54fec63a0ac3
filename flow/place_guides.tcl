# the procedures of the placement stage's read-data guides: instance names, the registers and logic
# of each guide, the strips and channels beside the macros' pin edges, and the regions themselves
# (odb::dbRegion_create, one group of instances each); the stage sources this file and sets the guides

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc wrapper_of {macro} {
  return [string range [plain_name $macro] 0 end-[string length .u_macro]]
}

proc registers_named {prefixes} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [plain_name $inst]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0 && [string index $name [string length $prefix]] in {[ $}} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the logic between the given registers' data inputs and the registers and macros that feed it
proc data_cone {registers} {
  set cone {}
  set seen [dict create]
  set pending {}
  foreach inst $registers {
    set d [$inst findITerm D]
    if {$d ne "NULL"} {
      lappend pending $d
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[dict exists $seen $inst] || [$master isSequential] || [$master isBlock] || ![$master isCore]} {
        continue
      }
      dict set seen $inst 1
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $cone
}

# the tie cells that hold a macro's constant pins
proc macro_ties {macro} {
  set ties {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]] && $inst ni $ties} {
        lappend ties $inst
      }
    }
  }
  return $ties
}

proc macro_box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}

# the halo along the pin edge, which R0 faces down and MX up
proc pin_halo {macro} {
  lassign [die_halo $macro] left bottom right top
  return [expr {[$macro getOrient] eq "R0" ? $bottom : $top}]
}

# the strip of the given depth beyond the pin-side halo
proc pin_strip {macro depth} {
  lassign [macro_box_um $macro] x0 y0 x1 y1
  set halo [pin_halo $macro]
  if {[$macro getOrient] eq "R0"} {
    return [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]]
  }
  return [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $depth}]]
}

# the channel between a pair whose pins face each other, over the lower macro's width
proc pair_channel {lower upper} {
  lassign [macro_box_um $lower] x0 y0 x1 y1
  lassign [macro_box_um $upper] ux0 uy0 ux1 uy1
  return [list $x0 [expr {$y1 + [pin_halo $lower]}] $x1 [expr {$uy0 - [pin_halo $upper]}]]
}

# the x of the macro pin that drives a register's data input
proc data_pin_x {register} {
  foreach iterm [[[$register findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
  }
  error "no macro pin drives [plain_name $register]"
}

# one guide for each window along a strip of pins that has registers
proc guide_at_pins {name strip registers {kind INCLUSIVE}} {
  lassign $strip x0 y0 x1 y1
  set windows [dict create]
  foreach register $registers {
    set window [expr {int(floor(([data_pin_x $register] - $x0) / $::pin_window))}]
    dict lappend windows $window $register
  }
  foreach window [lsort -integer [dict keys $windows]] {
    set left [expr {max($x0 + $window * $::pin_window, $x0)}]
    set right [expr {min($x0 + ($window + 1) * $::pin_window, $x1)}]
    guide ${name}_$window [list $left $y0 $right $y1] [dict get $windows $window] $kind
  }
}

proc guide {name box insts {kind INCLUSIVE}} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $kind
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set area 0.0
  foreach inst $insts {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  set share [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
  lappend ::guide_lines "guide $name [llength $insts] cells [format %.0f $area] um2, [format %.1f $share]% of [format %.0f [expr {$x1 - $x0}]] by [format %.0f [expr {$y1 - $y0}]] um"
  puts [lindex $::guide_lines end]
}

proc find_macro_named {pattern} {
  set found [lmap inst $::macros {expr {[string match $pattern [plain_name $inst]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}
