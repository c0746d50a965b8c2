# Dongola clock tree

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/scan/dongola.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/cts

# Route clocks on Metal4 and Metal5
# Clock wires estimated at the flow's blended RC came out up to 0.7 ns a stage slower once routed on Metal2 and Metal3.
# The tree is sized with Metal4's RC and routed on the two upper thin layers, which global routing leaves nearly empty.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16}

# Free the scan enable
# With scan_en free, the repairs below see the shift paths too. Its case analysis is set again for the report.
unset_case_analysis [get_ports scan_en]

# Move the clock gates to their loads
# Registers that share a gate's output with lower gates get a branch buffer of their own first, and registers spread
# over more than 1,000 um of width and height get one for each part. Gates that drive lower gates then stand beside
# the gate above them, and gates that drive only registers stand at their registers.
source [file join [file dirname [info script]] gate_placement.tcl]
split_clock_nodes 1000
place_clock_nodes
stack_upper_gates
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
lock_pad_muxes
buffer_clock_pads

# Build the trunks and the register trees
# Only the nets from the clock pads and the nets that reach registers are built. Liberty's fanout limit of 8 holds on
# clock nets too, so leaves are clustered by 8. Trunks are buffered every 300 um, where 100 um had put up to four
# buffers in a row on one branch. The tree gets no non-default rule, since timing repair on such a tree can stop with
# ODB-0445. Buffers keep off the macros, where legalization would push a tree's levels to opposite edges of a macro
# row.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [tree_nets [concat $trunk_nets $register_nets]] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -apply_ndr none -repair_clock_nets -obstruction_aware

# Make the clk trunk drive-16
# The trunk from the clk pad to the root gates never stops, and drive-16 buffers there reach the gates about 0.25 ns
# earlier. The repairs may not use them.
upsize_trunk sg13g2_buf_16
unbuffer_pad_muxes
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Drive long gate outputs and wide nets with buffers
# This follows legalization, which can leave a gate and the first buffer of its tree on opposite sides of a macro row.
# A gate keeps its loads within 60 um, such as the gates stacked beside it, and reaches the rest through one buffer,
# whose loads go in groups of eight behind further buffers.
recentre_tree_buffers 80
buffer_clock_nodes 60 1
group_gate_loads 8
split_clock_fanout 8

# Drive each memory's clock pins from beside the memory
# A gate's buffer that reaches a bin bank's four clock pins from 400 um away left them at 0.53 ns of slew against the
# memory's 0.38 ns, and the first repair's repeaters would then move the memory's clock after its lead is set.
buffer_macro_clocks 60

# Legalize the clock buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

write_db $build/cts/tree.odb

# Balance the gated branches
# Early registers are brought to the 95th percentile of the register latencies, with the delay below their gates. The
# latest 5%, which lie within about 0.4 ns of it, stay where they are. The detector's sample register stays early: it
# launches the mixer's XOR paths into the lanes' product registers, which came out 0.207 ns short at global route
# behind a 0.56 ns balance chain on its gate, while the paths into it had 3.7 ns to spare and its hold 1.07 ns.
# Each macro's earliest feeder is then held 0.75 ns after the macro's clock at the slow corner and 0.35 ns at the
# fast one, which meets the macros' input hold of up to 0.99 ns and 0.40 ns with the feeders' clock-to-output.
# Delay cells keep 0.45 of their slow-corner delay at the fast corner in the kit's tables, and 0.4 leaves a margin.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] macro_clock.tcl]
report_macro_clock $reports/macro_clock_tree.rpt
source [file join [file dirname [info script]] clock_balance.tcl]
report_clock_spread $reports/latency_tree.rpt
set divider [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
  [get_pins u_core.u_clkrst.u_msg_clock_buffer.u_cell/A]] -filter "direction == output"]]]
set clock_dividers [list $divider]
set target [balance_clock 0.95 [list u_core.u_sample_buffer.u_hold_gate.u_cell]]
balance_divider msg_clk_div $divider $target
balance_test_muxes $target
set lead_feeders [lead_macros 0.75 0.35 0.4]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Read the constraints against the built tree
# The ports are timed against their clocks at the pins, so that repair sees the tree's insertion delay on every port path.
# A clock that the SDC defines again is ideal until it is propagated again.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_macro_clock $reports/macro_clock.rpt
report_feeder_setup $lead_feeders $reports/lead_feeders.rpt

# Leave the message clock out of hold repair
# With both corners in one session, msg_clk_div takes the slow corner's latency up to its divider at the fast corner
# too, which shows hold misses of several ns on its registers and port that do not exist. The balance above brings its
# registers to the clk target, and sign-off times them one corner at a time.
set_false_path -hold -to [get_ports {msg_data[*] msg_valid}]
set_false_path -hold -from [get_ports msg_ready]
set_false_path -hold -to [get_clocks msg_clk_div]

# Repair at both corners
# The resizer leaves constant nets alone, so test_mode is freed while it runs. The moved clock gates had stretched that
# net to slews over 4 ns at their test enables.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Repair hold in capture
# With test_mode high every register runs on clk through the test clock muxes, which func does not time.
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0 -skip_last_gasp

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Report func at both corners
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_corners $reports cts
report_clock_spread $reports/latency.rpt
report_clock_skew > $reports/skew.rpt
report_design_area

write_db $build/cts/dongola.odb
