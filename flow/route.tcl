source flow/settings.tcl

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/5_test_hold.odb
set ::clock_tree_built 1
read_constraints
kit_via_resistance
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc worst_slack_ns {corner kind} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

# global route
# the tracks already lie on the cells' grid (0.48 um across, 0.42 um upwards) from the floorplan.
# Clock nets above the leaves keep to Metal4 and Metal5, whose lower resistance took the routed
# skew of core_clk from 0.64 to 0.58 ns.
set_routing_layers -signal $routing_layers -clock Metal4-Metal5
source $::env(ROUTE_LAYERS_HOOK)

# Metal2 and Metal3 carry most pin access and keep the most room in reserve; at 0.65 and 0.5 the
# strip between the west pads and the channel C ring buffers was left one track over on 107 edges.
# The update stage's wires along histogram_a's channel meet at the west end of its count macro's pin
# edge, where Metal3 at 0.3 left one edge one track over; at 0.25 that corner is the tightest place
# at 96% of the detailed router's fill
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# any edge over its adjusted capacity is an overflow and stops the stage, whether or not the
# router accepted the route
set report [open $reports/5_route.rpt w]
set congestion $reports/5_route_congestion.rpt
file delete $congestion
set start [clock seconds]
set failed [catch {global_route -congestion_report_file $congestion} message]
puts $report "global_route_s [expr {[clock seconds] - $start}]"
set overflow 0
if {[file exists $congestion]} {
  set input [open $congestion]
  set overflow [regexp -all {violation type} [read $input]]
  close $input
}
puts $report "global_route_overflow_edges $overflow"
if {$failed || $overflow} {
  close $report
  error "global routing left $overflow gcell edges over capacity, see $congestion ($message)"
}

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts $report "global_route_setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "global_route_hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}

# repair on global routes
# slew and load are held 20 % under their limits, because sign-off extracts the slow corner with
# 12 % more wire capacitance than the nominal rules that the repairs see
set hold_margin 0.1
set slew_margin 20
set cap_margin 20
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
set stems [shared_stems $block]
hold_stems $stems 1
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_stems $stems 0
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts $report "repaired_setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "repaired_hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
puts $report "antenna_nets_after_global_route [check_antennas]"

# detailed route
set_thread_count $::env(THREADS)
set start [clock seconds]
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
puts $report "detailed_route_s [expr {[clock seconds] - $start}]"

# sram clocks
# the tree builder balances the macros on their own insertion delay, and once routed several were
# clocked up to 100 ps after the flops that register their read data. Buffers ahead of those flops
# pushed the latest register out and the skew over 0.6 ns, so clock pins only move between nearby
# tree nets with room under the fanout limit, within the span of the other registers; a macro that
# finds no such net is reported and keeps its place
proc capture_clock_pins {inst} {
  set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set clock_pin [$load_inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          lappend found [get_pins "[$load_inst getName]/CLK"]
        } elseif {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
          lappend next [[$load_inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc macro_clock_arrival {inst} {
  set arrivals [lmap pin [get_pins -quiet "[$inst getName]/*_CLK"] {expr {[string match *BIST* [get_full_name $pin]] ? [continue] : [get_property $pin arrival_max_rise]}}]
  return [tcl::mathfunc::max {*}$arrivals]
}

proc clock_pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the cell at the head of a net's chain of buffers: a pad, a clock gate, a mux or the divider
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# a clock net near the pins, under the same root, with room for them under the fanout limit, whose
# driver's arrival lies in the window; the latest such net, or the earliest with prefer set to early
proc clock_net_in_window {pins earliest latest reach prefer} {
  lassign [clock_pin_location [lindex $pins 0]] px py
  set current [[lindex $pins 0] getNet]
  set root [clock_root $current]
  set best NULL
  set best_arrival [expr {$prefer eq "early" ? 1e9 : -1e9}]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $current || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$loads + [llength $pins] > $::fanout_limit} {
      continue
    }
    lassign [clock_pin_location $driver] dx dy
    if {abs($dx - $px) + abs($dy - $py) > $reach * $::dbu} {
      continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$arrival < $earliest || $arrival > $latest || [clock_root $net] ne $root} {
      continue
    }
    if {$prefer eq "early" ? $arrival < $best_arrival : $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  return $best
}

proc move_clock_pins {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# a late macro moves to a net that arrives up to 0.15 ns ahead of its capture flops, but never ahead
# of the earliest register; where no such net is near, each early capture flop moves to a net that
# arrives after the macro, but never after the latest register. Arrivals are judged at the nets'
# drivers, and the lead covers the wire beyond them. Clock gates and the divider are no registers
# here, since they drive clocks, and a pin only ever moves within its own gated or free branch.
proc order_sram_clocks {lead reach} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength [concat {*}[lmap output $outputs {get_property $output clocks}]]] == 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set earliest_sink [tcl::mathfunc::min {*}$arrivals]
  set latest_sink [tcl::mathfunc::max {*}$arrivals]
  puts [format "registers of core_clk from %.3f to %.3f ns" $earliest_sink $latest_sink]
  set changed 0
  foreach inst $::macros {
    set macro_arrival [macro_clock_arrival $inst]
    set captures [capture_clock_pins $inst]
    set first [tcl::mathfunc::min {*}[lmap pin $captures {get_property $pin arrival_max_rise}]]
    if {$first - $macro_arrival >= $lead} {
      continue
    }
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isClocked] && ![string match *BIST* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    set net [clock_net_in_window $pins [expr {max($first - 0.15, $earliest_sink + $lead)}] [expr {$first - 2 * $lead}] $reach late]
    if {$net ne "NULL"} {
      puts [format "%s at %.3f ns, capture flops from %.3f ns, moves to %s" [$inst getName] $macro_arrival $first [$net getName]]
      move_clock_pins $pins $net
      incr changed
      continue
    }
    set moves {}
    set stuck 0
    foreach pin $captures {
      if {[get_property $pin arrival_max_rise] >= $macro_arrival + $lead} {
        continue
      }
      set iterm [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
      set net [clock_net_in_window [list $iterm] [expr {$macro_arrival + $lead}] [expr {min($macro_arrival + 0.15, $latest_sink - 2 * $lead)}] $reach early]
      if {$net eq "NULL"} {
        incr stuck
      } else {
        lappend moves $iterm [$iterm getNet]
        move_clock_pins [list $iterm] $net
      }
    }
    if {$stuck} {
      foreach {iterm net} $moves {
        move_clock_pins [list $iterm] $net
      }
      puts "$stuck capture flops of [$inst getName] find no later net, so its clock stays after theirs"
    } else {
      incr changed
    }
  }
  return $changed
}

proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set fanout_limit 8
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
extracted_timing $results/5_route.spef
global_route -start_incremental
set changed_macros [order_sram_clocks 0.03 300]
global_route -end_incremental
puts $report "sram_clocks_changed $changed_macros"
if {$changed_macros} {
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
}

# repair on extracted wires
# the extraction rules are nominal, while sign-off times the slow corner with 12 % more wire
# capacitance and the fast corner with 12 % less, so both repairs keep a margin. Hold pads only the
# endpoints under its margin, as the test-mode repair does: at 0.05 ns with the repair's own padding of
# ends that meet it narrowly, the routed repair put in 748 hold buffers on the first release 4.1 trial,
# and 292 at 0.1 ns with the ends under the margin alone, for the same +0.104 ns at sign-off's fast
# corner (run 26)
set routed_setup_margin 0.1
set routed_hold_margin 0.1
set stems [shared_stems $block]
hold_stems $stems 1
without_lower_ring_cells {
  source $::env(ROUTE_HOOK)
}
hold_stems $stems 0

puts $report "antenna_nets [check_antennas -report_file $reports/5_route_antenna.rpt]"

extracted_timing $results/5_route.spef
foreach inst $macros {
  set captures [lmap pin [capture_clock_pins $inst] {get_property $pin arrival_max_rise}]
  set lead [expr {[tcl::mathfunc::min {*}$captures] - [macro_clock_arrival $inst]}]
  puts $report "sram_clock_lead_ns [$inst getName] [format %.3f $lead]"
}
close $report

write_db $results/5_route.odb
write_def $results/5_route.def
