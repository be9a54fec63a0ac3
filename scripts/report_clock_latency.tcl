# The divided report clock's latency and the hold of one report-domain register at the fast corner,
# in a session that loads the corners named in LATENCY_CORNERS (fast alone, or slow and fast as the
# flow's repairs do), on the routed DEF and the parasitics of LATENCY_SPEF_DIR (CORNER.spef, as
# sign-off writes them). The register and its corner names come from the environment:
#   LATENCY_DEF, LATENCY_SPEF_DIR, LATENCY_CORNERS, LATENCY_REGISTER, LATENCY_REPORT
# The report file gets the clock's latency report, the full clock path of the register's hold check
# and one line of figures: the capture clock's arrival at the register's clock pin and the hold slack.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set corners $::env(LATENCY_CORNERS)
set names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach corner $corners {
  if {![dict exists $names $corner]} {
    error "unknown corner $corner"
  }
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_def $::env(LATENCY_DEF)
foreach corner $corners {
  set spef $::env(LATENCY_SPEF_DIR)/[dict get $names $corner].spef
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set register [get_cells $::env(LATENCY_REGISTER)]
if {[llength $register] != 1} {
  error "register $::env(LATENCY_REGISTER) matches [llength $register] cells"
}
set d_pin [get_pins -of_objects $register -filter "direction == input && name == D"]
set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
set scene_args [expr {[llength $corners] > 1 ? {-corner fast} : {}}]

set report [open $::env(LATENCY_REPORT) w]
puts $report "session corners: $corners"
close $report
report_clock_latency -clocks [get_clocks report_div_clk] {*}$scene_args -digits 3 >> $::env(LATENCY_REPORT)
report_checks -path_delay min -to $d_pin {*}$scene_args -format full_clock_expanded -digits 3 \
  >> $::env(LATENCY_REPORT)

set paths [find_timing_paths -path_delay min -to $d_pin {*}$scene_args]
if {[llength $paths] != 1} {
  error "[llength $paths] hold paths to [get_full_name $d_pin]"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
# the capture clock's arrival at the clock pin, from the full clock path printed above
set text [exec cat $::env(LATENCY_REPORT)]
set arrival ""
foreach line [split $text \n] {
  if {[string first [get_full_name $clock_pin] $line] >= 0 && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]} $line -> time]} {
    set arrival $time
  }
}
if {$arrival eq ""} {
  error "no capture clock arrival at [get_full_name $clock_pin] in the report"
}
set report [open $::env(LATENCY_REPORT) a]
puts $report "figures corners=[join $corners +] capture_clock_arrival_ns=$arrival hold_slack_ns=[format %.3f $slack]"
close $report
