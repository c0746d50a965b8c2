# Incremental routing

# Note each net's pins, their cells and where they stand
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Legalize new cells, route every changed net again and mend antennas
# With a list of placed cells, those still as listed are locked around legalization, so that only new and resized
# cells move and few nets are routed again.
proc route_changes {before reports {placed {}}} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]
        && [dict get $placed [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted 0
  dict for {name entries} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "incremental: $rerouted nets to route again"
  global_route -end_incremental

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  route_open_nets $reports
  mend_antennas $reports
}

# Route the nets that the incremental global route left without guides
# In the second repair stage of 9ce961e the incremental global route gave no guide to one new clock net, from a delay
# cell to the register beside it, and the detailed router left it open, which sign-off's parasitics check found. Each
# net with pins and no wire gets guides on Metal1 to Metal3 over its pins, and the router runs again. A net still
# open stops the stage.
proc route_open_nets {reports} {
  set tech [[ord::get_db] getTech]
  set margin [expr {5 * [$::block getDbUnitsPerMicron]}]
  set open [open_nets]
  if {![llength $open]} {
    return
  }
  foreach net $open {
    set box [$net getTermBBox]
    set rect [odb::Rect]
    $rect init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [expr {[$box yMax] + $margin}]
    foreach name {Metal1 Metal2 Metal3} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  puts "incremental: [llength $open] nets without a wire get guides: [lmap net $open {$net getName}]"
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set open [open_nets]
  if {[llength $open]} {
    error "incremental: [llength $open] nets still without a wire: [lmap net $open {$net getName}]"
  }
}

proc open_nets {} {
  set open {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}

# Repair antennas
# The fill cells leave no room for diodes, so they come out for each round and go back before the router mends the
# nets that changed. A rerouted net can break the rule again, hence up to three rounds.
proc mend_antennas {reports} {
  set round 0
  while {[check_antennas -report_file $reports/antenna.rpt] && $round < 3} {
    remove_fillers
    repair_antennas
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    incr round
  }
}

# Cells that the repairs on extracted wires do not use
set repair_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_buf_16 sg13g2_inv_16}

# Open a routed database with its extracted wires
# The resizer takes each net that it creates as bare pins (EST-0027), since a placement estimate together with the
# incremental global route stopped repair_timing with GRT-0703. A second session on the extracted result repairs what
# that hides.
proc open_extracted {database reports} {
  read_db $database
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  set ::block [ord::get_db_block]
  set_dont_use $::repair_dont_use
  unset_case_analysis [get_ports scan_en]

  # Leave the message clock out of hold repair, as in the clock tree stage
  set_false_path -hold -to [get_ports {msg_data[*] msg_valid}]
  set_false_path -hold -from [get_ports msg_ready]
  set_false_path -hold -to [get_clocks msg_clk_div]

  # Leave the message clock's lockup latches out of hold repair
  # With scan_en free this session times a lockup latch's output into the next scan input under the functional
  # clocks too, where a latch on the message clock takes msg_clk_div's slow latency at the fast corner (see above). At
  # 20aaf86 the repairs had put 1.42 ns of hold delay cells behind scan_lockup_3_1372 for that, which sign-off then
  # found short of capture setup; with test_mode high, where the latch is on clk, the path has half a period of hold.
  # At 1ee6e3d and 46d1649 this exception took every lockup output, and sign-off found scan_lockup_0_2 0.45 ns short of
  # hold into u_spi.transmit[14], which takes the inverted clock and so captures on the edge that opens the latch; it
  # is now limited to the message clock. Sign-off times these paths without it.
  set_false_path -hold -from [get_clocks msg_clk_div] -through [get_pins scan_lockup_*/Q]

  # Read the wires that flow/extract.tcl wrote in a session of its own
  read_spef -corner slow $reports/slow.spef
  read_spef -corner fast $reports/fast.spef
}

# Note where each placed cell stands
proc placed_cells {} {
  set placed [dict create]
  foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# Upsize the buffers that a repair sized without their wires
# The resizer takes each net that it creates as bare pins (above), and picks drive-1 and drive-2 buffers for long
# ones. On the third pass's routed database, with the clock repeaters and test clock delays of the repair stage, the
# extracted result had two such fanout buffers on the datapath reset at 2.5 ns of slew behind 400 fF, 2.7 ns late for
# recovery. Read on extracted wires, every buffer whose output slews more than the given time at the slow corner
# becomes a drive-8 one.
proc upsize_slow_buffers {slew} {
  set upsized 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/X"]
    if {[llength $pin] != 1} {
      error "upsize: no timer pin for [$inst getName]/X"
    }
    if {[get_property $pin slew_max] > $slew} {
      replace_cell [$inst getName] sg13g2_buf_8
      incr upsized
    }
  }
  puts "upsize: $upsized buffers over $slew ns of slew made drive-8"
}

# Hold the nets that only antenna diodes take over the fanout limit
# The resizer counts antenna diodes as fanout, and sign-off does not. Antenna repair put up to 18 diodes on reset tree
# nets of eight buffers, and the second repair of 9ce961e then split such nets behind drive-1 buffers that it sized
# without their wires: sign-off found one driving 912 fF and the datapath reset 5.66 ns late for recovery. Nets whose
# other loads are within the limit are set dont_touch while the resizer repairs fanout, and released after.
proc hold_diode_fanout_nets {limit} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set diodes 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr others
      }
    }
    if {$diodes > 0 && $diodes + $others > $limit && $others <= $limit && [strong_enough $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "hold: [llength $held] nets over $limit loads only with their antenna diodes left to sign-off's count"
  puts "hold: $::upsized_held_drivers drivers of those nets upsized for their load"
  return $held
}

# Give a net that the resizer will not repair a driver strong enough for its load
# Held nets get no design repair. In a run of 5692a02 sign-off found weight_valid's drive-1 register driving 372 fF
# over 742 um into two lanes' sum gates, against its Liberty limit of 300 fF, on a net to which antenna repair had
# given two diodes, and the flow's own report showed it from the second repair on. A driver whose net loads it with
# more than 80% of its cell's capacitance limit in the slow Liberty, or that slews more than 2.0 ns there (80% of the
# cells' 2.507 ns), takes the next drive strength of its cell that the repairs use. The net is then held; if no such
# cell exists it is left to the resizer.
set upsized_held_drivers 0
proc read_capacitance_limits {} {
  set limits [dict create]
  set liberty [open $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set cell {}
  while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit] && $cell ne ""} {
      dict set limits $cell [expr {$limit * 1e-12}]
    }
  }
  close $liberty
  if {![dict exists $limits sg13g2_sdfrbpq_1] || ![dict exists $limits sg13g2_buf_8]} {
    error "hold: no capacitance limits read from the slow Liberty"
  }
  return $limits
}
set capacitance_limits [read_capacitance_limits]

proc strong_enough {net} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 1
  }
  set inst [$driver getInst]
  set name "[string map {\\ ""} [$inst getName]]/[[$driver getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "hold: no timer pin for $name"
  }
  set cell [[$inst getMaster] getName]
  if {![dict exists $::capacitance_limits $cell]} {
    error "hold: no capacitance limit for $cell"
  }
  set load [[get_nets -of_objects $pin] capacitance [sta::find_scene slow] max]
  if {$load <= 0.8 * [dict get $::capacitance_limits $cell] && [get_property $pin slew_max] <= 2.0} {
    return 1
  }
  if {![regexp {^(.*)_(\d+)$} $cell -> kind drive]} {
    return 0
  }
  set stronger {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp "^${kind}_(\\d+)\$" [$master getName] -> size] && $size > $drive
          && ($stronger eq "" || $size < [lindex $stronger 1])} {
        set excluded 0
        foreach pattern $::repair_dont_use {
          if {[string match $pattern [$master getName]]} {
            set excluded 1
          }
        }
        if {!$excluded} {
          set stronger [list [$master getName] $size]
        }
      }
    }
  }
  if {$stronger eq ""} {
    puts "hold: [$inst getName] ($cell) drives [format %.0f [expr {$load * 1e15}]] fF with no stronger cell, so its net is repaired"
    return 0
  }
  replace_cell [$inst getName] [lindex $stronger 0]
  puts "hold: [$inst getName] drives [format %.0f [expr {$load * 1e15}]] fF, $cell made [lindex $stronger 0]"
  incr ::upsized_held_drivers
  return 1
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
