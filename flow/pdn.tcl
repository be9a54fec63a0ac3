source flow/settings.tcl

read_libraries
read_db $results/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grids
# the SRAM supplies are upright Metal4 pins, which Metal5 stripes cross and lift to the TopMetal1 straps.
# The grids' halos end where the rows begin: the histogram macros' rows come up to their pin edges,
# which R0 faces down and MX up; unlike the instance's halo, a grid's halo is in the die's frame
set sram_grids [list \
  sram {RM_IHPSG13_1P_*} {R0 MX} $macro_halo \
  histogram_pins_down {RM_IHPSG13_2P_*} R0 [list $macro_halo $histogram_pin_halo $macro_halo $macro_halo] \
  histogram_pins_up {RM_IHPSG13_2P_*} MX [list $macro_halo $macro_halo $macro_halo $histogram_pin_halo]]
foreach {grid cells orient halo} $sram_grids {
  define_pdn_grid -name $grid -macro -cells $cells -orient $orient -halo $halo -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

source flow/pdn_notch.tcl
source flow/pdn_rails.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
