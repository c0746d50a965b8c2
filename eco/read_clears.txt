# READ_CLEARS in metal only on the release 1.2 base layers
# Lines are `spare INSTANCE FUNCTION`, `net NAME`, `connect INSTANCE PIN NET` for a spare pin that is tied or open, and
# `move INSTANCE PIN OLD_NET NEW_NET` for a pin of the 1.2 netlist. Names are spelled as the 1.2 database spells them.
# Every cell comes from group spare_5_5 (centre 1206.9, 1348.9 um), the one beside the register unit's decode.

# Spares and what they become
spare spare_5_5_flop0 READ_CLEARS, CONTROL bit 2, on the CONTROL field's clock leaf and reset
spare spare_5_5_o21ai0 counter clear strobe, active low: not (register_request and (register_write or READ_CLEARS))
spare spare_5_5_nor0 CONTROL address decode, from the read and write decode's two halves
spare spare_5_5_mux0 read data bit 2, READ_CLEARS at the CONTROL address, else the 1.2 read mux

# New nets
net u_core.u_registers.read_clears
net u_core.u_registers.counter_clear_n
net u_core.u_registers.control_selected
net u_core.u_registers.read_data_2

# Store READ_CLEARS
# The field's gated clock already enables the flop on a CONTROL write, so D takes the write data bit directly, as
# value[1] does. Scan enable comes from the nearest scan enable buffer with four flops and one buffer on it.
connect spare_5_5_flop0 D u_core.register_wdata\[2\]
connect spare_5_5_flop0 CLK clknet_1_0__leaf_u_core.u_registers.u_control.field_clock
connect spare_5_5_flop0 RESET_B reset_tree_1_37
connect spare_5_5_flop0 SCE net25976
connect spare_5_5_flop0 Q u_core.u_registers.read_clears

# Join the scan chain ahead of value[0], inside the field's own tree
connect spare_5_5_flop0 SCD scan_lockup_1_389_q
move u_core.u_registers.u_control.value\[0\]$_DFF_PN0_ SCD scan_lockup_1_389_q u_core.u_registers.read_clears

# Clear the drop counters on a read too
# Each counter's clear is NOR2(write strobe inverted, address decode inverted), driving both its clock gate enable and
# its data select, so one new strobe replaces the inverted write strobe at the three NOR2 gates.
connect spare_5_5_o21ai0 A1 u_core.register_write
connect spare_5_5_o21ai0 A2 u_core.u_registers.read_clears
connect spare_5_5_o21ai0 B1 u_core.register_request
connect spare_5_5_o21ai0 Y u_core.u_registers.counter_clear_n
move u_core.u_registers._1291_ A u_core.u_registers._26_ u_core.u_registers.counter_clear_n
move u_core.u_registers._1290_ A u_core.u_registers._26_ u_core.u_registers.counter_clear_n
move u_core.u_registers._1289_ A u_core.u_registers._26_ u_core.u_registers.counter_clear_n

# Read back READ_CLEARS
# _72_ is low for address bits 6:4 at zero and _136_ low for bits 3:0 at 0001. The 1.2 read mux gives bit 2 as 0 at
# the CONTROL address, so the mux only has to select READ_CLEARS there.
connect spare_5_5_nor0 A u_core.u_registers._72_
connect spare_5_5_nor0 B u_core.u_registers._136_
connect spare_5_5_nor0 Y u_core.u_registers.control_selected
connect spare_5_5_mux0 A0 u_core.u_registers.read_value\[2\]
connect spare_5_5_mux0 A1 u_core.u_registers.read_clears
connect spare_5_5_mux0 S u_core.u_registers.control_selected
connect spare_5_5_mux0 X u_core.u_registers.read_data_2
move u_core.u_registers.register_rdata\[2\]$_DFF_PN0_ D u_core.u_registers.read_value\[2\] u_core.u_registers.read_data_2

# Balance the scan chains
# The new flop leaves chain 1 two flops longer than chains 2 and 3. channel_bin[284] moves from chain 1 into chain 2
# ahead of channel_bin[174]. Both flops are under the channel manager's root gate, so no chain changes clock tree.
move u_core.u_channel_manager.channel_bin\[244\]$_DFF_PN0_ SCD u_core.u_channel_manager.channel_bin\[284\] u_core.u_channel_manager.channel_bin\[264\]
move u_core.u_channel_manager.channel_bin\[284\]$_DFF_PN0_ SCD u_core.u_channel_manager.channel_bin\[264\] u_core.u_channel_manager.channel_bin\[18\]
move u_core.u_channel_manager.channel_bin\[174\]$_DFF_PN0_ SCD u_core.u_channel_manager.channel_bin\[18\] u_core.u_channel_manager.channel_bin\[284\]
