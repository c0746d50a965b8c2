# Dongola abstract and netlists

source [file join [file dirname [info script]] setup.tcl]

# Read the release database
set database $build/final/dongola.odb
if {[info exists ::env(VIEWS_DB)]} {
  set database $::env(VIEWS_DB)
}
read_db $database

set block [ord::get_db_block]
set views $build/views

# Move the supply pins onto the supply bond pads
# The grid leaves the supply terminals on the core straps, which lie under the passivation. Their pins move to the
# bond pads of the supply pads, as for the signals. This session writes no database.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach supply {VDD VSS IOVDD IOVSS} {
  set term [$block findBTerm $supply]
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach iterm [[$block findNet $supply] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    set box [$inst getBBox]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
  if {[llength [$term getBPins]] == 0} {
    error "views: no bond pad on $supply"
  }
}

# Block the whole die on every routing layer
# The seal ring and the fill reach past the last shape in the database, so each layer gets the die as an obstruction.
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/dongola.lef

# Sort out the physical cells
set spacers {}
set unsignalled {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
    lappend spacers [$master getName]
    continue
  }
  set signals [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {[llength $signals] == 0} {
    lappend unsignalled [$master getName]
  }
}

# Write the netlists
# Fill and pad spacers go from both. The netlist with supplies keeps the supply pads.
write_verilog -remove_cells [concat $spacers $unsignalled] $views/dongola.v
write_verilog -include_pwr_gnd -remove_cells $spacers $views/dongola.pg.v
