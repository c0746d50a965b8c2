# Dongola constraints of one mode

source [file join [file dirname [info script]] setup.tcl]

# Read the release database
set database $build/final/dongola.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
read_db $database

# Read the constraints with the mode set
set ::SIGNOFF_MODE $::env(VIEW_MODE)
source $::env(SDC_FILE)

# Propagate the built clock trees
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $build/views/dongola_$::env(VIEW_MODE).sdc
