set scan_enable_root [core_net_of_port $scan_enable_port]

proc cluster_by_location {iterms size} {
  set strip_height [expr {double([[$::block getDieArea] dy]) / (4 * $::scan_chains)}]
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set strip [expr {int($y / $strip_height)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $iterm]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set clusters {}
  for {set i 0} {$i < [llength $ordered]} {incr i $size} {
    lappend clusters [lrange $ordered $i [expr {$i + $size - 1}]]
  }
  return $clusters
}

# one buffer for each cluster of loads, placed at their centre, level by level up to the pad
set level 0
while {1} {
  set loads [lmap iterm [$scan_enable_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $scan_enable_fanout} {
    break
  }
  set count 0
  foreach cluster [cluster_by_location $loads $scan_enable_fanout] {
    set x 0.0
    set y 0.0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set n [llength $cluster]
    set pins [lmap iterm $cluster {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $scan_enable_buffer -net [$scan_enable_root getName] -load_pins $pins \
      -location [list [expr {$x / $n / $dbu}] [expr {$y / $n / $dbu}]] \
      -buffer_name scan_enable_buffer_${level}_$count -net_name scan_enable_${level}_$count
    incr count
  }
  incr level
}
