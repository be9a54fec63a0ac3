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
read_db $results/4_place.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree settings
# the kit's Liberty limits every net to a fanout of 8, clock nets included; a bound on the buffer
# distance or the cluster diameter only deepened the tree here (3.9 ns of insertion against 2.4 ns)
set cluster_size 8
# the tree's own skew is held far under the 0.6 ns budget, because the 5 % early and late derates
# alone spread the 3 ns insertion from the pad by 0.3 ns; at 0.2 the routed skew came to 0.61 ns
set skew_target 0.1
set cts_options {}
source $::env(CTS_HOOK)

# only the trunk gets a non-default rule, below
clock_tree_synthesis -sink_clustering_size $cluster_size -apply_ndr none {*}$cts_options

# clock trunk
# the core clock runs from the east pad through buffers of fanout one to its first branching point,
# and each of those nets is routed at double width and double spacing
proc pad_core_net {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "port $port reaches no pad"
}

proc trunk_nets {port} {
  set net [pad_core_net $port]
  set nets {}
  while {1} {
    lappend nets $net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $nets
    }
    set inst [[lindex $loads 0] getInst]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![[$inst getMaster] isCore] || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      return $nets
    }
    set net [[lindex $outputs 0] getNet]
  }
}

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk [trunk_nets core_clk]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# constraints again, now on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc worst_slack_ns {corner kind} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]]
}

set report [open $reports/5_cts.rpt w]
puts $report "trunk_nets [llength $trunk] [lmap net $trunk {$net getName}]"
foreach corner {slow fast} {
  puts $report "before_repair_setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "before_repair_hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}

# timing repair
# the hold margin covers the srams, whose inputs need up to 1.4 ns of hold at the slow corner and
# whose hold was seen to fail at sign-off with smaller margins
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin
set stems [shared_stems $block]
puts $report "shared_stem_nets [llength $stems]"
hold_stems $stems 1
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_stems $stems 0
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner {slow fast} {
  puts $report "setup_slack_${corner}_ns [worst_slack_ns $corner max]"
  puts $report "hold_slack_${corner}_ns [worst_slack_ns $corner min]"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $report "standard_cell_area_um2 [format %.1f $cell_area]"
close $report
report_clock_skew > $reports/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/5_cts_paths.rpt

write_db $results/5_cts.odb
write_def $results/5_cts.def
