# Dongola spare cells

source [file join [file dirname [info script]] setup.tcl]
read_db $build/scan/stitched.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Group content
# Kind, master, and the tie that holds its inputs. Two rows of cells, south row first, each tie next to its loads.
set group_rows {
  {
    {inv sg13g2_inv_2 tielo0} {inv sg13g2_inv_2 tielo0} {nand sg13g2_nand2_1 tielo0} {tielo sg13g2_tielo {}}
    {nand sg13g2_nand2_1 tielo0} {nor sg13g2_nor2_1 tielo0} {nor sg13g2_nor2_1 tielo1} {tielo sg13g2_tielo {}}
    {a21oi sg13g2_a21oi_1 tielo1} {o21ai sg13g2_o21ai_1 tielo1} {dly sg13g2_dlygate4sd3_1 tiehi0}
  }
  {
    {mux sg13g2_mux2_1 tiehi0} {xor sg13g2_xor2_1 tiehi0} {tiehi sg13g2_tiehi {}} {buf sg13g2_buf_4 tiehi0}
    {tielo sg13g2_tielo {}} {flop sg13g2_sdfrbpq_1 tielo2}
  }
}
set tie_pins {tielo L_LO tiehi L_HI}
set group_cells 13
set max_tie_loads 8

# Measure the group
set row_height [microns [[$db findMaster sg13g2_inv_2] getHeight]]
set group_width 0
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    set width [expr {$width + [microns [[$db findMaster [lindex $cell 1]] getWidth]]}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# Collect what spares must stay clear of
set core [box_microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend obstacles [box_microns [$inst getBBox]]
    lappend macros [box_microns [$inst getBBox]]
  } elseif {[$master isCore] && [$inst isFixed]} {
    lappend obstacles [box_microns [$inst getBBox]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [box_microns [$blockage getBBox]]
    lappend blockages [box_microns [$blockage getBBox]]
  }
}

# Map cell rows by height
array set row_orient {}
array set row_spans {}
foreach row [$block getRows] {
  set box [box_microns [$row getBBox]]
  set key [format %.2f [lindex $box 1]]
  set row_orient($key) [$row getOrient]
  lappend row_spans($key) [list [lindex $box 0] [lindex $box 2]]
}

proc on_rows {x0 x1 y} {
  set key [format %.2f $y]
  if {![info exists ::row_spans($key)]} {
    return 0
  }
  foreach span $::row_spans($key) {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Snap a group centre to sites and rows
# Returns the lower left corner, or nothing where the group would touch a macro, a halo, the keep-out or a fixed cell.
proc group_origin {x y} {
  set site 0.48
  set x0 [expr {$::core_x0 + round(($x - $::group_width / 2.0 - $::core_x0) / $site) * $site}]
  set y0 [expr {$::core_y0 + round(($y - $::group_height / 2.0 - $::core_y0) / $::row_height) * $::row_height}]
  set box [list [expr {$x0 - 1.0}] $y0 [expr {$x0 + $::group_width + 1.0}] [expr {$y0 + $::group_height}]]
  foreach obstacle $::obstacles {
    if {[overlaps $box $obstacle]} {
      return {}
    }
  }
  for {set index 0} {$index < [llength $::group_rows]} {incr index} {
    if {![on_rows [lindex $box 0] [lindex $box 2] [expr {$y0 + $index * $::row_height}]]} {
      return {}
    }
  }
  return [list $x0 $y0]
}

# Find the macro rows and the bands between them
set macro_rows {}
foreach box [lsort -real -index 1 $macros] {
  if {[llength $macro_rows] && abs([lindex $macro_rows end 0] - [lindex $box 1]) < 0.01} {
    lset macro_rows end 1 [expr {max([lindex $macro_rows end 1], [lindex $box 3])}]
  } else {
    lappend macro_rows [list [lindex $box 1] [lindex $box 3]]
  }
}
set spans {}
set bands {}
set previous_top $core_y0
foreach row $macro_rows {
  lassign $row bottom top
  if {[llength $spans] && $bottom - $previous_top < 20.0} {
    lset spans end 1 $top
  } else {
    if {[llength $spans]} {
      lappend bands [list $previous_top $bottom]
    }
    lappend spans [list $bottom $top]
  }
  set previous_top $top
}
if {[llength $bands] != 3} {
  error "spares: found [llength $bands] bands between the macro rows, expected 3"
}

# Trim each band to its cell rows
# A halo blockage that starts at a band's edge takes its height from the band.
set band_cells {}
foreach band $bands {
  lassign $band bottom top
  set cells_bottom $bottom
  set cells_top $top
  foreach box $blockages {
    lassign $box - y0 - y1
    if {abs($y0 - $bottom) < 0.01} {
      set cells_bottom [expr {max($cells_bottom, $y1)}]
    }
    if {abs($y1 - $top) < 0.01} {
      set cells_top [expr {min($cells_top, $y0)}]
    }
  }
  lappend band_cells [list $cells_bottom $cells_top]
}

# Lay out rows of groups
# Columns stand at least 150 um apart. Rows of groups stand about 180 um apart, because four rows in band 2 at 150 um
# took the spares over 2.5% of the standard-cell area. Bands 1 and 3 are thinner than one step and get one row along
# their middle. Beside the macro rows only the open east end has room.
set column_pitch 150.0
set row_pitch 180.0
set columns [expr {int(($core_x1 - $core_x0) / $column_pitch)}]
set column_step [expr {($core_x1 - $core_x0) / $columns}]
set group_rows_y {}
foreach span $spans {
  lappend group_rows_y [list $span east]
}
foreach span $band_cells name {band1 band2 band3} {
  lappend group_rows_y [list $span $name]
}
set layout {}
foreach entry [lsort -real -index {0 0} $group_rows_y] {
  lassign $entry span name
  lassign $span bottom top
  set steps [expr {max(1, round(($top - $bottom) / $row_pitch))}]
  if {$name in {band1 band3}} {
    set steps 1
  }
  set step [expr {($top - $bottom) / $steps}]
  for {set index 0} {$index < $steps} {incr index} {
    lappend layout [list [expr {$bottom + $step * ($index + 0.5)}] $name]
  }
}

# Place the groups
set groups {}
array set per_band {band1 0 band2 0 band3 0 east 0}
set group_row 0
foreach entry $layout {
  lassign $entry y band
  set placed 0
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + $column_step * ($column + 0.5)}]
    set origin [group_origin $x $y]
    if {$origin eq ""} {
      continue
    }
    lappend groups [list $column $group_row $origin $band]
    incr per_band($band)
    incr placed
  }
  if {$placed} {
    incr group_row
  }
}
# Collect registers by unit
# Units are named by the hierarchy below u_core, as in the clock gating script.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set parts [split $name .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    set unit [lindex $parts 1]
  } elseif {[llength $parts] > 1} {
    set unit [lindex $parts 0]
  } else {
    set unit top
  }
  lappend registers [list $unit $inst]
}

# Find each unit's register farthest from a group
# Distances run in x and y, as an ECO wire would, to the middle of the group.
proc farthest_registers {} {
  set centres {}
  foreach group $::groups {
    lassign [lindex $group 2] x0 y0
    lappend centres [list [expr {$x0 + $::group_width / 2.0}] [expr {$y0 + $::group_height / 2.0}]]
  }
  set farthest {}
  foreach register $::registers {
    lassign $register unit inst
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set nearest 1e9
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {![dict exists $farthest $unit] || $nearest > [lindex [dict get $farthest $unit] 0]} {
      dict set farthest $unit [list $nearest [$inst getName] $x $y]
    }
  }
  return [lsort -stride 2 $farthest]
}

# Add groups where registers are far
# A unit whose farthest register is more than 180 um from a group gets one more group beside that register, which
# leaves room under the 200 um limit for the moves of later stages. Added groups take row numbers after the grid.
while {1} {
  set worst {}
  foreach {unit entry} [farthest_registers] {
    if {[lindex $entry 0] > 180.0 && ($worst eq "" || [lindex $entry 0] > [lindex $worst 0])} {
      set worst $entry
    }
  }
  if {$worst eq ""} {
    break
  }
  lassign $worst distance name x y
  set origin {}
  for {set radius 0} {$radius <= 60 && $origin eq ""} {incr radius 10} {
    foreach dy [list 0 -$radius $radius] {
      foreach dx [list 0 -$radius $radius] {
        if {$origin eq ""} {
          set origin [group_origin [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  if {$origin eq ""} {
    error "spares: no room for a group near $name"
  }
  set band east
  lassign $origin - y0
  foreach span $band_cells band_name {band1 band2 band3} {
    if {[lindex $span 0] <= $y0 && $y0 <= [lindex $span 1]} {
      set band $band_name
    }
  }
  set column [expr {int(([lindex $origin 0] - $core_x0) / $column_step)}]
  lappend groups [list $column $group_row $origin $band]
  incr group_row
  incr per_band($band)
  puts "spares: added group spare_${column}_[expr {$group_row - 1}], [format %.1f $distance] um from $name"
}

puts "spares: groups of $group_cells gates and [expr {[llength [lindex $group_rows 0]] + [llength [lindex $group_rows 1]] - $group_cells}] tie cells, [format %.2f $group_width] x [format %.2f $group_height] um, columns [format %.2f $column_step] um apart"
foreach band {band1 band2 band3 east} {
  puts "spares: [dict get {band1 {band 1} band2 {band 2} band3 {band 3} east {east end}} $band] holds $per_band($band) groups"
}

# Create the cells of each group
# The flop is held in reset as well as having its clock tied low, so it never shows an unknown output in simulation.
set spare_cells {}
foreach group $groups {
  lassign $group column row origin
  lassign $origin x0 y0
  set prefix spare_${column}_${row}
  array unset counts
  array set counts {}
  array unset ties
  array set ties {}
  set y $y0
  foreach cells $group_rows {
    set orient $row_orient([format %.2f $y])
    set x $x0
    foreach cell $cells {
      lassign $cell kind master_name tie
      if {![info exists counts($kind)]} {
        set counts($kind) 0
      }
      set name ${prefix}_$kind$counts($kind)
      incr counts($kind)
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM
      lappend spare_cells $inst
      if {$tie eq ""} {
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm [dict get $tie_pins $kind]] connect $net
        set ties($name) $net
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend loads(${prefix}_$tie) [list $inst [$mterm getName]]
          }
        }
      }
      set x [expr {$x + [microns [$master getWidth]]}]
    }
    set y [expr {$y + $row_height}]
  }

  # Tie every input
  foreach tie_name [array names loads ${prefix}_*] {
    if {[llength $loads($tie_name)] > $max_tie_loads} {
      error "spares: $tie_name would hold [llength $loads($tie_name)] pins"
    }
    foreach load $loads($tie_name) {
      lassign $load inst pin
      [$inst findITerm $pin] connect $ties($tie_name)
    }
  }
  array unset loads
}

# Check that no input is left open
set open_inputs 0
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr open_inputs
    }
  }
}
if {$open_inputs} {
  error "spares: $open_inputs spare inputs left open"
}

# Connect supplies
global_connect

# Keep the gates and ties as they are
# The flop is left free of dont_touch, because the tree builder stops on a dont_touch flop (ODB-0370).
set held 0
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "spares: [llength $spare_cells] cells, $held dont_touch"

# Legalize around the fixed spares
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Measure area and share
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts "spares: [format %.0f $spare_area] um2 in [llength $groups] groups, [format %.2f $share]% of [format %.0f $cell_area] um2 of standard cells"
if {$share > 2.5} {
  error "spares: [format %.2f $share]% of the standard-cell area, above 2.5%"
}

# Report the distance from each unit's registers to a group
set too_far 0
foreach {unit entry} [farthest_registers] {
  lassign $entry distance name
  puts "spares: $unit [format %.1f $distance] um at most, from $name"
  if {$distance > 200.0} {
    incr too_far
  }
}
if {$too_far} {
  error "spares: $too_far units have registers more than 200 um from a group"
}

write_db $build/scan/dongola.odb
