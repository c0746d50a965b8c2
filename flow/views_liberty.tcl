# Dongola timing model at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# Read the libraries of this corner alone
# With several corners loaded, write_timing_model gives every corner's model the slow corner's clock-to-output, which
# would hide hold misses at the fast corner. The pads take the kit's views that sign-off's corners name, and the
# memories have no -40 C view, so the fast corner takes their -55 C one.
set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C max}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C nom}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C min}
}
lassign [dict get $corner_views $corner] cell_view pad_view memory_view rc
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_view.lib
foreach memory $::env(MEMORIES) {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_view.lib
}
# Read the release database
set database $build/final/dongola.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
read_db $database

# Constrain func without the board driver
# write_timing_model counts the clock port's driving cell into every arc, so set_driving_cell does nothing while the
# constraints are read.
set ::SIGNOFF_MODE func
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
source $::env(SDC_FILE)
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

# Drop the forwarded message clock
# write_timing_model relates the msg_clk output to itself, which the Liberty reader drops with a warning. The message
# port gets no arcs either way, because its clocks start inside the chip.
delete_generated_clock [get_clocks msg_clk]
set_propagated_clock [all_clocks]

# Read the wires after the constraints
# The timer misjudges a load that is set after read_spef, so the SDC comes first.
read_spef $views/dongola_$rc.spef

write_timing_model -library_name dongola_$corner -cell_name dongola $views/dongola_$corner.lib
