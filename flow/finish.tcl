# Dongola finish

source [file join [file dirname [info script]] setup.tcl]
# The metal-only change finishes its spliced database into a folder of its own
set start $build/eco_final/dongola.odb
set final $build/final
if {[info exists ::env(FINISH_DB)]} {
  set start $::env(FINISH_DB)
  set final $::env(FINISH_DIR)
}
read_db $start
set block [ord::get_db_block]
set flow [file dirname [info script]]

# Connect fill cells and diodes
global_connect

write_db $final/dongola.odb
write_def $final/dongola.def
report_design_area

# Stream cells and wiring
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
set layouts [list $platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds]
foreach memory $memories {
  lappend lefs [memory_view $memory lef .lef]
  lappend layouts [memory_view $memory gds .gds]
}
exec klayout -zz -rd design=dongola -rd tech_file=$platform/sg13g2.lyt -rd map_file=$platform/sg13g2.map \
  -rd lef_files=$lefs -rd gds_files=$layouts -rd def_file=$final/dongola.def -rd out_file=$final/cells.gds \
  -r $flow/stream.py >@ stdout 2>@ stderr

# Add the seal ring around the die
set die [ord::dbu_to_microns [[$block getDieArea] xMax]]
set scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $scripts/sealring.py -rd width=$die -rd height=$die -rd input=$final/cells.gds \
  -rd output=$final/sealed.gds >@ stdout 2>@ stderr
puts "finish: seal ring around the $die um die"

# Fill metals and active
# The analog keep-out gets no fill, so its box is taken from its Metal1 blockage.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
exec klayout -zz -rd design=dongola -rd in_file=$final/sealed.gds -rd out_file=$final/dongola.gds \
  -rd seal_margin=70 -rd keepout=$keepout -r $flow/fill.py >@ stdout 2>@ stderr
file delete $final/cells.gds $final/sealed.gds
