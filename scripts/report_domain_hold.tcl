# Hold padding of one capture clock's endpoints at one corner, on the routed DEF and the parasitics
# that sign-off extracted, timed in a session of that corner alone as sign-off times it. For every
# endpoint that the clock captures: the worst hold path's slack and the delay cells on it; and for the
# paths from one start register (the datapath clear) into those endpoints, the same. The summary
# counts the padded endpoints (a delay cell on the worst path) whose slack exceeds the repair's margin
# by more than the bound, and the delay cells on those paths. Environment:
#   DOMAIN_DEF, DOMAIN_SPEF, DOMAIN_LIBS, DOMAIN_CLOCK, DOMAIN_FROM (a register), DOMAIN_MARGIN_NS,
#   DOMAIN_BOUND_NS, DOMAIN_REPORT; TECH_LEF, CELL_LEFS and SDC_FILE as the flow gives them
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(DOMAIN_LIBS) {
  read_liberty $lib
}
read_def $::env(DOMAIN_DEF)
if {![file exists $::env(DOMAIN_SPEF)]} {
  error "no parasitics $::env(DOMAIN_SPEF)"
}
read_spef $::env(DOMAIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set clock [get_clocks $::env(DOMAIN_CLOCK)]
if {[llength $clock] != 1} {
  error "no clock $::env(DOMAIN_CLOCK)"
}
set margin $::env(DOMAIN_MARGIN_NS)
set bound $::env(DOMAIN_BOUND_NS)

proc delay_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[string match sg13g2_dlygate* [get_property [get_lib_cells -of_objects $inst] name]]} {
      lappend cells [get_full_name $inst]
    }
  }
  return $cells
}

# the worst hold path to each endpoint of the clock, and the paths from the start register
proc domain_rows {args} {
  set rows {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint {*}$args] {
    if {[get_name [get_property $path endpoint_clock]] ne $::env(DOMAIN_CLOCK)} {
      continue
    }
    lappend rows [list [get_property $path slack] [delay_cells $path] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $rows
}

set from [get_pins -of_objects [get_cells $::env(DOMAIN_FROM)] -filter "name == CLK"]
if {[llength $from] != 1} {
  error "start register $::env(DOMAIN_FROM) matches [llength $from] clock pins"
}
set report [open $::env(DOMAIN_REPORT) w]
foreach {kind rows} [list worst [domain_rows] from_start [domain_rows -from $from]] {
  if {![llength $rows]} {
    error "no $kind hold paths into $::env(DOMAIN_CLOCK)"
  }
  set padded 0
  set over 0
  set over_1ns 0
  set cells [dict create]
  foreach row $rows {
    lassign $row slack delays
    if {$slack > 1.0} {
      incr over_1ns
    }
    if {[llength $delays]} {
      incr padded
      foreach cell $delays {
        dict set cells $cell 1
      }
      if {$slack > $margin + $bound} {
        incr over
      }
    }
  }
  puts $report "${kind}_endpoints [llength $rows]"
  puts $report "${kind}_padded_endpoints $padded"
  puts $report "${kind}_padded_over_margin_plus_bound $over"
  puts $report "${kind}_endpoints_over_1ns $over_1ns"
  puts $report "${kind}_delay_cells [dict size $cells]"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slack delays start end
    puts $report "$kind [format %.3f $slack] [llength $delays] $start $end"
  }
}
close $report
