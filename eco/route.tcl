# ECO stage 2: wires for the changed nets only, in a scratch session
#
# The router moves neighbouring wires when it routes a net, even fixed ones. So every net that the
# edits did not touch has its wiring turned into special wiring here, which the router leaves as it
# is, and only the changed nets are routed. The next stage copies their new wiring into the edited
# DEF, whose other wiring is release 1.1's own.
source flow/settings.tcl
set eco $::env(ECO_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $eco/7_edit.def
set block [ord::get_db_block]

set input [open $eco/7_edit.nets]
set changed [split [string trim [read $input]] \n]
close $input
set is_changed {}
foreach name $changed {
  dict set is_changed $name 1
}

# segments and the pin-access patches come from the shape iterator, the vias and their origins
# from the path iterator, which skips the patches
proc hold_wiring {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set item [odb::dbShape]
  while {[$shapes next $item]} {
    if {![$item isVia]} {
      set box [$item getBox]
      odb::dbSBox_create $swire [$item getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      incr count
    }
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$item getVia]
        }
        set point [$shape cget -point]
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
        incr count
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend ::held_wiring $swire
  return $count
}

set held 0
set held_wiring {}
set shapes 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWire] eq ""} {
    continue
  }
  if {[dict exists $is_changed [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  } else {
    incr shapes [hold_wiring $net]
    incr held
  }
}
puts "held $held nets with $shapes shapes as special wiring, cleared $cleared changed nets"

set report [open $eco/7_route.rpt w]
puts $report "nets_held $held"
puts $report "shapes_held $shapes"
puts $report "nets_routed [llength $changed]"

# the flow's layers: clock nets keep to Metal4 and Metal5 above the leaves
set_routing_layers -signal $routing_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set congestion $eco/7_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set input [open $congestion]
  set overflow [regexp -all {violation type} [read $input]]
  close $input
}
puts $report "global_route_overflow_edges $overflow"
if {$overflow} {
  close $report
  error "global routing of the changed nets left $overflow gcell edges over capacity, see $congestion"
}

set start [clock seconds]
detailed_route -output_drc $eco/7_route_drc.rpt -droute_end_iter 64 -verbose 1
puts $report "detailed_route_s [expr {[clock seconds] - $start}]"
set input [open $eco/7_route_drc.rpt]
puts $report "drc_markers [regexp -all {violation type} [read $input]]"
close $input
close $report

# the held wiring has no use beyond this session, and some of its patches can't be written as
# special wires
foreach swire $held_wiring {
  odb::dbSWire_destroy $swire
}
write_def $eco/7_route_scratch.def
