# Dongola last repair on extracted wires

# The second repair puts in about a thousand hold buffers and buffers hundreds of memory pins, and then routes them,
# so its result again differs from what it repaired against. Sign-off of 20aaf86 found setup 0.023 ns short at the slow
# corner in func (3 endpoints) and hold 0.056 ns short at the fast corner (2 endpoints) on its database. This stage
# reads that database's extracted wires and repairs only what is left, so that few nets are routed again.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] incremental.tcl]
set reports $build/eco_final
open_extracted $build/eco_electrical/dongola.odb $reports
report_corners $reports electrical

set before [net_pins]
set placed [placed_cells]

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Repair setup, then hold in operation and with test_mode high (see flow/eco_electrical.tcl)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
set_case_analysis 0 [get_ports test_mode]

# Legalize the new cells and route the changes
route_changes $before $reports $placed

write_db $build/eco_final/dongola.odb
report_design_area
