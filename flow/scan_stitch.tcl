set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc core_net_of_port {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "port $port reaches no pad"
}

proc first_stage {inst} {
  foreach pattern $::synchronizer_first_stage {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops in a serpentine over horizontal strips, so that neighbours in a chain lie close
set scan_masters [dict values $scan_twins]
set strip_count [expr {4 * $scan_chains}]
set strip_height [expr {double([$die dy]) / $strip_count}]
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set strip [expr {int(($y - [$die yMin]) / $strip_height)}]
  set along [expr {$strip % 2 ? -$x : $x}]
  lappend keyed [list $strip $along $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# each chain starts at the adc capture register of its own scan-in pin, so that in func the path
# from the pin to the first scan data pin stays within adc_clk; the delay that hold in shift needs
# there, about the tree's insertion, then costs nothing against a crossing bound
proc chain_head {index} {
  set channel [expr {$index < 4 ? "a" : "c"}]
  set name "u_core.u_front_end_${channel}.u_capture.sample\[[expr {$index % 4}]\]"
  foreach inst $::flops {
    if {[string first $name [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "no adc capture register $name to start chain $index"
}

set heads {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend heads [chain_head $index]
}

# the functional clock behind a flop: the clock mux that it hangs from, or the core clock
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the clock of [$inst getName] has no driver"
    }
    set name [string map {\\ {}} [$driver getName]]
    foreach {pattern domain} {*u_report_clock_mux* report *u_adc_clock_mux* adc *u_spi_clock_mux* spi} {
      if {[string match $pattern $name]} {
        return $domain
      }
    }
    set master [$driver getMaster]
    if {[string match PAD* [$master getType]]} {
      return core
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "the clock of [$inst getName] comes from [$master getName] $name"
    }
    set net [$input getNet]
  }
  error "the clock of [$inst getName] passes more than 8 cells"
}

# in func the report clock meets adc_clk and spi_sclk only at a 2 ns edge pair and no exception
# bounds it, while in shift the report flops are clocked some 2.5 ns after the adc and spi flops. A
# link between them would need that much hold delay in shift and would then fail setup in func, so
# such a link gets the nearest later core flop of the chain between its ends.
proc split_report_links {chain} {
  set domains [lmap inst $chain {clock_domain $inst}]
  set moved 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set pair [lsort [lrange $domains [expr {$index - 1}] $index]]
    if {$pair ni {{adc report} {report spi}}} {
      continue
    }
    set core [lsearch -start $index $domains core]
    if {$core < 0} {
      error "no core flop follows [[lindex $chain $index] getName] in its chain"
    }
    set chain [linsert [lreplace $chain $core $core] $index [lindex $chain $core]]
    set domains [linsert [lreplace $domains $core $core] $index core]
    incr moved
  }
  return [list $chain $moved]
}

set flops [lmap inst $flops {expr {$inst in $heads ? [continue] : $inst}}]

# eight runs of equal length, the lower four fed from the south pads and the upper four from the west
set total [llength $flops]
set taps [lsort [lmap inst [$block getInsts] {
  expr {[string match $scan_tap_pattern [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $taps] != $scan_chains} {
  error "found [llength $taps] scan taps for $scan_chains chains"
}
set chain_order {4 5 6 7 0 1 2 3}
set report [open $reports/4_scan_chains.rpt w]
for {set segment 0} {$segment < $scan_chains} {incr segment} {
  set first [expr {$segment * $total / $scan_chains}]
  set last [expr {($segment + 1) * $total / $scan_chains - 1}]
  set chain [lrange $flops $first $last]
  set index [lindex $chain_order $segment]
  set scan_in [core_net_of_port [lindex $scan_in_ports $index]]

  # the chain starts at the end nearer its scan-in pad
  lassign [[lindex $chain 0] getLocation] x0 y0
  lassign [[lindex $chain end] getLocation] x1 y1
  set pad [lindex [[[$block findBTerm [lindex $scan_in_ports $index]] getNet] getITerms] 0]
  lassign [[$pad getInst] getLocation] px py
  if {hypot($x1 - $px, $y1 - $py) < hypot($x0 - $px, $y0 - $py)} {
    set chain [lreverse $chain]
  }

  set chain [linsert $chain 0 [lindex $heads $index]]
  lassign [split_report_links $chain] chain moved

  # a synchronizer's first stage must not end a chain
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [first_stage [lindex $chain $end]]} {
    incr end -1
  }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

  set previous $scan_in
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $inst]
  }
  set tap_inst [$block findInst [lindex $taps $index]]
  $tap_inst setDoNotTouch 0
  set tap [$tap_inst findITerm A]
  $tap disconnect
  $tap connect $previous
  $tap_inst setDoNotTouch 1
  puts $report "chain $index length [llength $chain] in [lindex $scan_in_ports $index] first [[lindex $chain 0] getName] last [[lindex $chain end] getName] out [lindex $taps $index] report_links_split $moved"
}
close $report
