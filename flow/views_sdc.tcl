# Dongola constraints of one mode

source [file join [file dirname [info script]] setup.tcl]
read_db $build/final/dongola.odb

# Read the constraints with the mode set
set ::SIGNOFF_MODE $::env(VIEW_MODE)
source $::env(SDC_FILE)

# Propagate the built clock trees
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $build/views/dongola_$::env(VIEW_MODE).sdc
