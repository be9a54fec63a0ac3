# Netlist edits of release 1.2 on release 1.1's routed database, made on spare cells only.
#
#   move INSTANCE PIN FROM TO   takes the pin off net FROM and puts it on net TO
#
# Names are written as in the netlist, without the DEF's escapes. FROM must be the pin's present net, so an edit that no longer fits the database stops the stage.
# A net that does not exist yet is created. Every used spare input leaves its island's tie net.
#
# Nets of release 1.1 that are read here, found in its netlist by function:
#   _04224_  bus address is IRQ_STATUS            _04204_  bus address is IRQ_ENABLE
#   _04194_  bus address is not ID                _04142_  no register answer this cycle
#   _10655_  write to IRQ_STATUS                  _10564_  write to IRQ_ENABLE
#   net9889  bus_wdata[4], buffered                _10919_  record accepted outside soft reset
#   _31125_  irq's next state from bits 0 to 3
#   _04332_, _04387_, _04508_  next state of the bridge's read_data[0], [1] and [4]

set status {u_core.u_register_file.irq_status[4]}
set enable {u_core.u_register_file.irq_enable[4]}

# IRQ_STATUS[4] and IRQ_ENABLE[4], in the island next to the present IRQ flops
# The three leaf nets of the IRQ flops each drive eight pins, the fanout limit, so the new flops take
# leaf 123 of the same core clock tree, which drives six, among them the drop flags that set
# IRQ_STATUS[0]. Reset is irq_enable[0]'s net and the scan enable irq_status[3]'s, both with room.
foreach {flop tie q} [list spare_019_cell00 spare_019_low0 $status spare_019_cell02 spare_019_low1 $enable] {
  move $flop CLK $tie clknet_leaf_123_u_core_u_position_unit_u_gate_clk
  move $flop RESET_B $tie net12391
  move $flop SCE $tie scan_enable_0_3797801
  move $flop Q {} $q
}

# status: cleared by a write of 1 to bit 4, set by a record in the same or any cycle
move spare_019_cell10 A spare_019_low3 _10655_
move spare_019_cell10 B spare_019_low3 net9889
move spare_019_cell10 Y {} eco_status_kept_n
move spare_019_cell14 A1 spare_019_low4 $status
move spare_019_cell14 A2 spare_019_low4 eco_status_kept_n
move spare_019_cell14 B1 spare_019_low4 _10919_
move spare_019_cell14 Y {} eco_status_next_n
move spare_019_cell04 A spare_019_low2 eco_status_next_n
move spare_019_cell04 Y {} eco_status_next
move spare_019_cell00 D spare_019_low0 eco_status_next

# enable: loaded by a write to IRQ_ENABLE
move spare_019_cell03 A0 spare_019_low1 $enable
move spare_019_cell03 A1 spare_019_low1 net9889
move spare_019_cell03 S spare_019_low1 _10564_
move spare_019_cell03 X {} eco_enable_next
move spare_019_cell02 D spare_019_low1 eco_enable_next

# irq: the fifth source joins the other four ahead of the irq flop
move spare_024_cell14 A1 spare_024_low4 eco_status_next
move spare_024_cell14 A2 spare_024_low4 eco_enable_next
move spare_024_cell14 B1 spare_024_low4 _31125_
move spare_024_cell14 Y {} eco_irq_next_n
move spare_024_cell04 A spare_024_low2 eco_irq_next_n
move spare_024_cell04 Y {} eco_irq_next
move {u_core.u_register_file.irq$_DFF_PN0_} D _31125_ eco_irq_next

# read data bit 4: status or enable, when the register path answers at address 5 or 6
# the mux with its select on its own input 1 is an OR gate
move spare_010_cell10 A spare_010_low3 _04224_
move spare_010_cell10 B spare_010_low3 $status
move spare_010_cell10 Y {} eco_read_status_n
move spare_010_cell11 A spare_010_low3 _04204_
move spare_010_cell11 B spare_010_low3 $enable
move spare_010_cell11 Y {} eco_read_enable_n
move spare_010_cell14 A1 spare_010_low4 eco_read_status_n
move spare_010_cell14 A2 spare_010_low4 eco_read_enable_n
move spare_010_cell14 B1 spare_010_low4 _04142_
move spare_010_cell14 Y {} eco_read_bit4
move spare_010_cell03 A0 spare_010_low1 _04508_
move spare_010_cell03 A1 spare_010_low1 eco_read_bit4
move spare_010_cell03 S spare_010_low1 eco_read_bit4
move spare_010_cell03 X {} eco_read_data_4
move {u_core.u_spi_bridge.read_data[4]$_DFFE_PN0P_} D _04508_ eco_read_data_4

# ID: bit 0 falls and bit 1 rises when the register path answers at address 0
# ID's bit 0 is 1 and its bit 1 is 0 in that answer, so an XOR clears bit 0 and leaves every other case;
# it also keeps the fanout of _04142_ at eight
move spare_010_cell12 A spare_010_low4 _04142_
move spare_010_cell12 B spare_010_low4 _04194_
move spare_010_cell12 Y {} eco_read_id
move spare_010_cell07 A spare_010_low3 _04332_
move spare_010_cell07 B spare_010_low3 eco_read_id
move spare_010_cell07 X {} eco_read_data_0
move {u_core.u_spi_bridge.read_data[0]$_DFFE_PN0P_} D _04332_ eco_read_data_0
move spare_010_cell13 A spare_010_low4 _04387_
move spare_010_cell13 B spare_010_low4 eco_read_id
move spare_010_cell13 Y {} eco_read_data_1_n
move spare_010_cell05 A spare_010_low2 eco_read_data_1_n
move spare_010_cell05 Y {} eco_read_data_1
move {u_core.u_spi_bridge.read_data[1]$_DFFE_PN0P_} D _04387_ eco_read_data_1

# scan: one new flop into each of two chains of 919, so that all eight hold 919 or 920
# chain of adc_c[2]: t_avg[35] -> irq_status[4] -> t_avg[33]
move spare_019_cell00 SCD spare_019_low0 {u_core.u_position_unit.t_avg[35]}
move {u_core.u_position_unit.t_avg[33]$_DFFE_PN0P_} SCD {u_core.u_position_unit.t_avg[35]} $status
# chain of adc_a[1]: bank[1][3] -> irq_enable[4] -> bank[2][14]
move spare_019_cell02 SCD spare_019_low1 {u_core.u_peak_finder.bank[1][3]}
move {u_core.u_peak_finder.bank[2][14]$_DFF_P_} SCD {u_core.u_peak_finder.bank[1][3]} $enable
