source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/5_fill.odb

# constraints
# the timing model would count the board's driving cell into every arc, so the view's constraints
# leave it out
set input [open $::env(SDC_FILE)]
set lines [split [read $input] \n]
close $input
set output [open $views/model.$corner.sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $output $line
  }
}
close $output
set ::clock_tree_built 1
read_sdc $views/model.$corner.sdc
read_spef $results/6_final.$corner.spef

write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib

# the abstract and the netlist do not depend on the corner, so the slow session writes them
if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  file copy -force $results/6_final.v $views/$design.v
  foreach sdc [glob constraints/$design.*.sdc] {
    file copy -force $sdc $views/[file tail $sdc]
  }
}
file copy -force $results/6_final.$corner.spef $views/$design.$corner.spef
