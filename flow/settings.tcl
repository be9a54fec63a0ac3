set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# libraries
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# each cut layer's resistance, in ohms, as the technology LEF gives it and as sign-off's extraction
# takes it, for the stages from global routing on; the platform's wire values give Via1 to Via4 2 ohms
# (TopVia1 0.4, TopVia2 0.22), with which the extraction read a routed net's resistance 2 to 5 times
# below sign-off's (a clock leaf net: 69 against 359 ohms, run 26). Placement and the tree keep the
# platform's values, with which the tree's estimate came within 3% of sign-off's insertion; with the
# kit's the tree builder saw 0.5 ns more insertion and built a deeper tree (run 26)
proc kit_via_resistance {} {
  foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# A macro's halo is held in its own frame, and the placer turns it with the macro: a mirrored
# macro's bottom entry stands on its top in the die. These two take and give it in the die's frame,
# as {left bottom right top} in microns.
proc halo_to_own_frame {orient left bottom right top} {
  switch -- $orient {
    R0 - N { return [list $left $bottom $right $top] }
    MX - FS { return [list $left $top $right $bottom] }
    MY - FN { return [list $right $bottom $left $top] }
    R180 - S { return [list $right $top $left $bottom] }
    default { error "no halo rule for orientation $orient" }
  }
}

proc set_die_halo {inst halo} {
  set own [halo_to_own_frame [$inst getOrient] {*}$halo]
  odb::dbBox_create $inst {*}[lmap value $own {expr {round($value * $::dbu)}}]
}

proc die_halo {inst} {
  set box [$inst getHalo]
  set own [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
  # each of the four turns is its own inverse
  return [halo_to_own_frame [$inst getOrient] {*}$own]
}

# the notch is the hard blockage in the core's northeast corner
proc notch_box {block} {
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "the core has no notch"
}

set dont_use_cells {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# floorplan
set target_utilization 0.52
set seal_ring_width 36.0
set seal_clearance 10.0
set bond_pad_size 70.0
set pad_row_depth 180.0
set core_margin 40.0
set placement_grid 3.36
set site CoreSite
set row_height 3.78
set site_width 0.48

# the notch spans this share of the core's width and height
set notch_share [expr {1.0 / 3.0}]
set notch_blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
  TopMetal1 {2.28 2.28}
  TopMetal2 {4.0 4.0}
}

# macros
# a histogram macro's halo is narrow along its pin edge, so that the pair's update stage stands in the
# channel between the pins; the ring-buffer channels keep full halos, since cells there crowded the
# global routes at the channels' mouths
set macro_halo 40.0
set histogram_pin_halo 10.0
set ring_channel 100.0
set west_corridor 20.0
set histogram_channel 80.0
set macro_gap 80.0

# instance patterns of each pair, lower macro first
set ring_pairs {
  c {*front_end_c.*macro?0?* *front_end_c.*macro?1?*}
  a {*front_end_a.*macro?0?* *front_end_a.*macro?1?*}
  b {*front_end_b.*macro?0?* *front_end_b.*macro?1?*}
}
set histogram_pairs {
  a {*histogram_a.u_charge.* *histogram_a.u_count.*}
  b {*histogram_b.u_charge.* *histogram_b.u_count.*}
  c {*histogram_c.u_charge.* *histogram_c.u_count.*}
}
# two pairs stand in the south row, the third in the east arm
set south_row_pairs {a c}
set east_arm_pair b
set queue_macro RM_IHPSG13_1P_64x64_c2_bm_bist

# pads, listed along each side from its lower or left end
set pad_gap 10.0
set pad_width 80.0
set pad_pitch 90.0
set pad_groups {
  west {
    low {VDD VSS IOVSS IOVDD}
    ring_a {adc_a[0] adc_a[1] adc_a[2] adc_a[3] adc_a[4] adc_clk adc_a[5] adc_a[6] adc_a[7] adc_a[8] adc_a[9]}
    high {VSS VDD}
  }
  north {
    supply {IOVDD IOVSS}
    ring_b {adc_b[0] adc_b[1] adc_b[2] adc_b[3] adc_b[4] adc_b[5] adc_b[6] adc_b[7] adc_b[8] adc_b[9]}
  }
  south {
    gap_west {adc_c[0] adc_c[1] adc_c[2] adc_c[3] adc_c[4] adc_c[5] adc_c[6] adc_c[7] adc_c[8] adc_c[9]}
    supply_west {VDD VSS}
    gap_middle {report_clk report_valid report_data[0] report_data[1] report_data[2] report_data[3] report_data[4] report_data[5] report_data[6] report_data[7]}
    supply_east {IOVDD IOVSS VSS VDD}
  }
  east {
    low {VDD VSS}
    control {rst_n test_mode scan_en core_clk spi_sclk spi_cs_n spi_mosi spi_miso irq}
    supply {IOVSS IOVDD VSS VDD}
  }
}
set pad_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# scan
set scan_chains 8
set scan_in_ports {adc_a[0] adc_a[1] adc_a[2] adc_a[3] adc_c[0] adc_c[1] adc_c[2] adc_c[3]}
set scan_tap_pattern *u_scan_tap*
set scan_enable_port scan_en
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set synchronizer_first_stage {*_sync.stage1*}
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# spare cells
# islands on a staggered grid over the rows, each three rows high; a group is a tie cell and the
# cells whose inputs it holds low, at most eight pins, and a row of the island is a list of groups
set spare_prefix spare_
set spare_pitch 250.0
set spare_offset {100.0 80.0}
set spare_snap 30.0
set spare_reach 145.0
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_island_rows {
  {{sg13g2_sdfrbpq_1 sg13g2_slgcp_1}}
  {{sg13g2_sdfrbpq_1 sg13g2_mux2_1} {sg13g2_inv_1 sg13g2_inv_1 sg13g2_o21ai_1}}
  {{sg13g2_xor2_1 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nand2_1} {sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1}}
}

# placement
set routing_layers Metal2-Metal5
set place_density 0.60
set setup_margin 0.05

# shared stems
# hold repair pads the branch that needs it, never a stem that paths without a hold need share: the
# inner nets of a register's buffer tree with this many loads or more (the datapath clear dp_rst reaches
# every unit) are held while hold is repaired
set stem_loads 32

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# the nets of a buffer tree that drive a repeater of it, and the count of its other loads
proc repeater_tree {net} {
  set inner {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      incr loads
      continue
    }
    if {[lindex $inner 0] ne $net} {
      set inner [linsert $inner 0 $net]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [repeater_tree [$output getNet]] nets count
        lappend inner {*}$nets
        incr loads $count
      }
    }
  }
  return [list $inner $loads]
}

proc shared_stems {block} {
  set stems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [repeater_tree $net] inner loads
      if {$loads >= $::stem_loads} {
        lappend stems {*}$inner
      }
    }
  }
  return $stems
}

proc hold_stems {stems held} {
  foreach net $stems {
    $net setDoNotTouch $held
  }
}

# Fixed cells wholly below the core and beside it: the pad ring's two lower corner cells and the ring
# fillers next to them. The layout tool's routed repair can plan buffer sites over the whole core,
# and then it files every fixed cell into the core's rows; a cell in this position is filed past the
# last row, which stops the tool (the tools' notes, section Known faults). These cells hold no signal
# pin, so the routed repairs run without them and they are made again afterwards, with the same
# name, cell, place, orientation and status, and their supply pins joined by the global connection
# rules of the pad ring.
proc below_beside_core {block} {
  set core [$block getCoreArea]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin] && ([$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax])} {
      lappend cells $inst
    }
  }
  return $cells
}

proc without_lower_ring_cells {script} {
  set block [ord::get_db_block]
  set cells [below_beside_core $block]
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        error "[$inst getName] lies below and beside the core and has a signal pin"
      }
    }
  }
  set held {}
  foreach inst $cells {
    lappend held [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
  catch {uplevel 1 $script} result options
  foreach cell $held {
    lassign $cell name master location orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  if {[llength $held]} {
    global_connect
  }
  puts "[llength $held] ring cells below and beside the core held out of the routed repair: [lmap cell $held {lindex $cell 0}]"
  return -options $options $result
}
