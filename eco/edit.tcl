# ECO stage 1: the netlist edits on release 1.1's final DEF; placement and wiring stay as they are
source flow/settings.tcl
set eco $::env(ECO_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

set changed {}
set created {}

# the database keeps the DEF's escapes in some names
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find {kind name} {
  global block
  foreach candidate [list $name [escaped $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL" && $object ne ""} {
      return $object
    }
  }
  return ""
}

proc move {instance_name pin from to} {
  global block changed created
  set instance [find Inst $instance_name]
  if {$instance eq ""} {
    error "no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "$instance_name has no pin $pin"
  }
  set present [$iterm getNet]
  set present_name [expr {$present eq "NULL" || $present eq "" ? "" : [plain [$present getName]]}]
  if {$present_name ne $from} {
    error "$instance_name/$pin is on '$present_name', not on '$from'"
  }
  set net [find Net $to]
  if {$net eq ""} {
    set net [odb::dbNet_create $block [escaped $to]]
    lappend created $to
  }
  if {$present_name ne ""} {
    $iterm disconnect
    lappend changed [$present getName]
  }
  $iterm connect $net
  lappend changed [$net getName]
  puts "moved $instance_name/$pin from '$from' to '$to'"
}

set cells_before [llength [$block getInsts]]
source eco/edits.tcl
if {[llength [$block getInsts]] != $cells_before} {
  error "the edits changed the number of cells"
}

# the nets whose pins changed, which the routing stage rewires
set changed [lsort -unique $changed]
set output [open $eco/7_edit.nets w]
puts $output [join $changed \n]
close $output

set report [open $eco/7_edit.rpt w]
puts $report "nets_changed [llength $changed]"
puts $report "nets_created [llength $created]"
close $report

write_def $eco/7_edit.def
