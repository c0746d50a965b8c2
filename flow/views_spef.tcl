# Dongola parasitics by RC corner

source [file join [file dirname [info script]] setup.tcl]

# Read the release database
set database $build/final/dongola.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
read_db $database

set views $build/views

# Extract as the flow does
# One nominal extraction with the kit's OpenRCX rules gives nom, with capacitance scaled by 1.12 for max and by 0.88
# for min. Each adjust_rc scales the extracted values, not what the one before left.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/dongola_nom.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/dongola_max.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/dongola_min.spef
