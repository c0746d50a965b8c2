# Dongola floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read layouts
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef [memory_view $memory lef .lef]
}

# Read netlist
read_verilog $build/synth/dongola.v
link_design dongola
set block [ord::get_db_block]

# Sum cell areas
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Set the core
# The outline was fixed when the RTL froze: 67 steps of 30.24 um (eight rows, a whole number of sites), the whole
# number of steps nearest to 53% starting utilization for that netlist. scripts/check_floorplan.py fails if a netlist
# moves the utilization over a point away.
set steps 67
set side_step 30.24
set core_side [expr {$steps * $side_step}]
set utilization [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]
puts [format "floorplan: %d standard cells, %.0f um2" $cell_count $cell_area]
puts [format "floorplan: %d macros, %.0f um2" $macro_count $macro_area]
puts [format "floorplan: core side %d x %.2f = %.2f um, utilization %.1f%%" $steps $side_step $core_side \
  [expr {100 * $utilization}]]

# Add the ring
set ring_margin 35.0
set pad_depth 180.0
set seal_offset 70.0
set bond_depth 70.0
set edge [expr {$bond_depth + $seal_offset + $pad_depth + $ring_margin}]
set core_west [expr {ceil($edge / 0.48) * 0.48}]
set core_south [expr {ceil($edge / 3.78) * 3.78}]
set die_side [expr {$core_side + 2 * max($core_west, $core_south)}]
set core_east [expr {$core_west + $core_side}]
set core_north [expr {$core_south + $core_side}]
puts [format "floorplan: die side %.2f + 2 x (%.0f + %.0f + %.0f + %.0f) = %.2f um, core from (%.2f, %.2f)" \
  $core_side $bond_depth $seal_offset $pad_depth $ring_margin $die_side $core_west $core_south]

# Make die, core and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_west $core_south $core_east $core_north]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set keepout_side 300.0
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pads.tcl]

# Keep out the analog corner
# The blockages cover the layers below the power straps. TopMetal1 and TopMetal2 get theirs once the grid is drawn.
set keepout [list [expr {$core_east - $keepout_side}] [expr {$core_north - $keepout_side}] $core_east $core_north]
set dbu_keepout [lmap value $keepout {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$dbu_keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$dbu_keepout
}

# Cut rows at macros
cut_rows -halo_width_x $back_to_back -halo_width_y $back_to_back

# Trim rows at the keep-out
# Rows are cut back rather than blocked, so that no Metal1 rail enters the square.
set keepout_x [ord::microns_to_dbu [lindex $keepout 0]]
set keepout_y [ord::microns_to_dbu [lindex $keepout 1]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($keepout_x - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

write_db $build/floorplan/dongola.odb
