# Macro rows

set halo 40.0
set back_to_back 10.0

# Find macros by instance pattern, in name order
proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Round up to the next track
proc track_above {y} {
  return [expr {ceil($y / 0.42 - 1e-6) * 0.42}]
}

# Place a row from the west, returning where it ends
# Each macro starts on a site, so that neighbours never overlap. Neighbours either abut or stand at least 3.2 um
# apart, since the buried n-layers of two memories must be joined or kept apart by NBL.c.
proc place_row {x y orientation names} {
  foreach name $names {
    set snapped [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
    if {$snapped - $x > 1e-6} {
      set snapped [expr {ceil(($x + 3.2) / 0.48 - 1e-6) * 0.48}]
    }
    set x $snapped
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set x [expr {$x + [lindex [macro_size $name] 0]}]
  }
  return $x
}

# Find every macro
set sample_banks [find_macros u_core.u_sample_buffer.u_bank*.u_macro]
set bin_banks [find_macros u_core.u_detector.u_lane*.u_bins.u_macro]
set channel_state [find_macros u_core.u_tracker.u_state.u_macro]
set path_metrics [find_macros u_core.u_decoder.u_metrics.u_macro]
set survivors [find_macros u_core.u_decoder.u_survivor*.u_macro]
if {[llength $sample_banks] != 4 || [llength $channel_state] != 1 || [llength $path_metrics] != 1 || [llength $survivors] != 4} {
  error "macros: expected 4 sample banks, channel state, path metrics and 4 survivors"
}
if {[llength $bin_banks] < 3 || [llength $bin_banks] > 5} {
  error "macros: [llength $bin_banks] bin banks; this floorplan holds 3 to 5"
}
set placed [expr {[llength $sample_banks] + [llength $bin_banks] + 2 + [llength $survivors]}]
if {$placed != [llength [find_macros *]]} {
  error "macros: [llength [find_macros *]] macros in the netlist, $placed in the plan"
}

# Sum cell area by band
# The first matching pattern takes a cell. The detector's shared mixer goes with the sample buffer into band 1. Cells of no
# band (the channel manager, BIST and glue) are left out of the split.
set unit_bands {
  u_core.u_decoder.u_traceback* 3
  u_core.u_sample_if.* 1
  u_core.u_sample_buffer.* 1
  u_core.u_detector.u_lane0.* 1
  u_core.u_detector.u_lane1.* 1
  u_core.u_detector.u_lane* 2
  u_core.u_detector.* 1
  u_core.u_tracker.* 2
  u_core.u_decoder.* 2
  u_core.u_message.* 3
  u_core.u_spi.* 3
  u_core.u_registers.* 3
  u_core.u_timebase.* 3
  u_core.u_clkrst.* 3
}
array set band_area {1 0.0 2 0.0 3 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$inst getName]
  foreach {pattern band} $unit_bands {
    if {[string match $pattern $name]} {
      set band_area($band) [expr {$band_area($band) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      break
    }
  }
}

# Share the free height between the bands
lassign [macro_size [lindex $sample_banks 0]] - sample_height
lassign [macro_size [lindex $bin_banks 0]] - bin_height
lassign [macro_size [lindex $survivors 0]] - survivor_height
set metrics_height [lindex [macro_size $path_metrics] 1]
set state_height [lindex [macro_size $channel_state] 1]
set lower_m2_height [expr {max($metrics_height, $state_height)}]
set rows_height [expr {$sample_height + 2 * $bin_height + $back_to_back + $lower_m2_height + $back_to_back + 2 * $survivor_height}]
set free_height [expr {$core_side - $rows_height}]
set total_area [expr {$band_area(1) + $band_area(2) + $band_area(3)}]
foreach band {1 2 3} {
  set band_height($band) [expr {$free_height * $band_area($band) / $total_area}]
  puts [format "macros: band %d holds %.0f um2 of cells, %.1f um high" $band $band_area($band) $band_height($band)]
}
puts [format "macros: rows %.2f um, bands %.2f um" $rows_height $free_height]

# Place row S on the south edge, pins north
set west $core_west
set y $core_south
set south_row_end [place_row $west $y MX $sample_banks]
set south_row_top [expr {$y + $sample_height}]

# Place row M1, lower pins south and upper pins north
set y [track_above [expr {$south_row_top + $band_height(1)}]]
set lower_m1_y $y
set m1_row_end [place_row $west $y R0 [lrange $bin_banks 0 1]]
set y [track_above [expr {$y + $bin_height + $back_to_back}]]
place_row $west $y MX [lrange $bin_banks 2 3]
set upper_m1_top [expr {$y + $bin_height}]

# Place row M2, lower pins south and upper pins north
# Lower M2 keeps the place after the path metrics for a fifth bin bank.
set y [track_above [expr {$upper_m1_top + $band_height(2)}]]
set lower_m2_y $y
set lower_m2_end [place_row $west $y R0 [concat $channel_state $path_metrics]]
if {[llength $bin_banks] == 5} {
  place_row $lower_m2_end $y R0 [lindex $bin_banks 4]
}
set y [track_above [expr {$y + $lower_m2_height + $back_to_back}]]
set upper_m2_y $y
set upper_m2_end [place_row $west $y MX [lrange $survivors 0 1]]
set upper_m2_top [expr {$y + $survivor_height}]

# Place row N on the north edge, pins south
set north_row_y [expr {floor(($core_north - $survivor_height) / 0.42) * 0.42}]
set north_row_end [place_row $west $north_row_y R0 [lrange $survivors 2 3]]
if {$north_row_end > $core_east - $keepout_side} {
  error "macros: row N reaches into the keep-out"
}
if {$lower_m2_end + [lindex [macro_size [lindex $bin_banks 0]] 0] > $core_east} {
  error "macros: no room for a fifth bin bank in row M2"
}

# Fix the macros
foreach name [find_macros *] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep the pin sides clear
# Each blockage spans its row and keeps a channel of the halo's height for the Metal2 pins.
proc block_placement {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
}
block_placement $west $south_row_top $south_row_end [expr {$south_row_top + $halo}]
block_placement $west [expr {$lower_m1_y - $halo}] $m1_row_end $lower_m1_y
block_placement $west $upper_m1_top $m1_row_end [expr {$upper_m1_top + $halo}]
block_placement $west [expr {$lower_m2_y - $halo}] $lower_m2_end $lower_m2_y
block_placement $west [expr {$upper_m2_top}] $upper_m2_end [expr {$upper_m2_top + $halo}]
block_placement $west [expr {$north_row_y - $halo}] $north_row_end $north_row_y

# Close the pocket above the channel state
# The channel state is lower than the path metrics beside it, and cells in the slot above it could only be reached from its ends.
lassign [macro_size $channel_state] state_width
block_placement $west [expr {$lower_m2_y + $state_height}] [expr {$west + $state_width}] $upper_m2_y
