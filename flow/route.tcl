# Dongola detailed routing

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] incremental.tcl]
read_db $build/global/dongola.odb
set block [ord::get_db_block]
set reports $build/route

# Fill rows
# Plain fill only, because the kit's decap cells break M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Route
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 -verbose 1

# Repair antennas
mend_antennas $reports

write_db $build/route/dongola.odb

# Report routed timing
# The database is written first, since extraction drops the router's patches.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Leave out message clock hold, as in the clock tree stage
set_false_path -hold -to [get_ports {msg_data[*] msg_valid}]
set_false_path -hold -from [get_ports msg_ready]
set_false_path -hold -to [get_clocks msg_clk_div]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source [file join [file dirname [info script]] report.tcl]
report_corners $reports route
