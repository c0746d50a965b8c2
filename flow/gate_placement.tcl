# Clock gate placement

# Find the centre of a load pin
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::node_location [$inst getName]]} {
    return [dict get $::node_location [$inst getName]]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the clock nodes below a net
# A node is a clock gate, a test clock mux or a clock inverter. Each is listed after every node below it.
proc clock_nodes_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_slgcp* $cell] || [string match sg13g2_inv* $cell]
        || ([string match sg13g2_mux2* $cell] && $pin in {A0 A1})} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend found {*}[clock_nodes_below [$term getNet]]
        }
      }
      lappend found $inst
    }
  }
  return $found
}

# Walk back from a net through buffers to the input pad that drives it
# Returns the pad's core-side pin and the buffers passed, or nothing if a driver on the way is neither.
proc pad_driver_chain {net} {
  set buffers {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_IOPadIn* $cell]} {
      return [list $driver $buffers]
    }
    if {![string match sg13g2_buf* $cell]} {
      return ""
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Find where a test clock mux takes the SPI clock from its pad
# Such a mux stands at the core edge nearest the pad, so that the input pad drives a short wire and the tree starts
# at the mux, since spi_miso keeps only about 2 ns for its clock path. Placement may have buffered the pad's long wire
# to the mux, so those buffers move to the pad as well. The sample clock's mux stood at its pad too until the tree of
# release 1.1, where its clk branch in test_mode then reached the sample port registers 0.47 ns after the mean
# arrival in capture, through the far end of the trunk and a buffer back to the capture gate. It now stands at the
# centre of its loads like the other nodes, and the longer sample clock path in operation falls on the sample inputs'
# hold.
proc pad_input_of {inst} {
  if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    return ""
  }
  set chain [pad_driver_chain [[$inst findITerm A0] getNet]]
  if {$chain eq ""} {
    return ""
  }
  lassign $chain pin buffers
  if {[[$pin getInst] getName] ne "u_pad_spi_sclk"} {
    return ""
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [expr {10 * [$block getDbUnitsPerMicron]}]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach buffer $buffers {
    $buffer setLocation $x $y
  }
  return [list $x $y]
}

# Move each clock node to the centre of its loads
# Placement leaves a gate beside the logic of its enable, and the tree builder starts the gate's own tree at the centre
# of its registers, so the gate's weak output drove hundreds of micrometres of wire. Gates move from the leaves up,
# each to the mean of its load pins, where the nodes below it now stand.
proc place_clock_nodes {} {
  set block [ord::get_db_block]
  set ::node_location [dict create]
  set ::pad_muxes {}
  set moved 0
  set travel 0.0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  foreach inst [clock_nodes_below $root] {
    if {[dict exists $::node_location [$inst getName]]} {
      continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        lassign [pin_centre $load] x y
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set pad [pad_input_of $inst]
    if {$pad ne ""} {
      lassign $pad x y
      lappend ::pad_muxes $inst
    }
    lassign [$inst getLocation] old_x old_y
    set travel [expr {$travel + abs($x - $old_x) + abs($y - $old_y)}]
    dict set ::node_location [$inst getName] [list $x $y]
    $inst setLocation $x $y
    incr moved
  }
  puts [format "clock gates: %d nodes moved to the centre of their loads, %.0f um in all" $moved \
    [expr {$travel / [$block getDbUnitsPerMicron]}]]
}

# Find the clock gate or test clock mux that drives a gate, through buffers
proc parent_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && ([string match sg13g2_slgcp* [[$driver getMaster] getName]]
      || ([string match *clock_mux* [$driver getName]] && $driver ni $::pad_muxes))} {
    return $driver
  }
  return ""
}

# Stack each gate that drives lower gates beside the gate above it
# A lane or engine gate then takes its clock over a few micrometres, and only the stage gates, which stay at their
# registers, are reached over the unit's width. Gates are taken from the top down. A gate right below a test clock mux
# that is not held at its pad stands beside the mux too, since the mux is a single-strength cell.
proc stack_upper_gates {} {
  set block [ord::get_db_block]
  set stacked 0
  foreach inst [lreverse [dict keys $::node_location]] {
    set inst [$block findInst $inst]
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set parent [parent_gate $inst]
    if {$parent eq ""} {
      continue
    }
    set drives_gates 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [is_clock_node_pin $iterm]} {
        set drives_gates 1
      }
    }
    if {!$drives_gates && [string match sg13g2_slgcp* [[$parent getMaster] getName]]} {
      continue
    }
    lassign [$parent getLocation] x y
    $inst setLocation $x $y
    dict set ::node_location [$inst getName] [list $x $y]
    incr stacked
  }
  puts "clock gates: $stacked gates stacked beside the gate or mux above"
}

# Hold the pad-fed muxes at their pads
# The tree builder moves every clock node it passes, and took the SPI muxes from the pad back to their loads.
proc lock_pad_muxes {} {
  foreach inst $::pad_muxes {
    $inst setPlacementStatus LOCKED
  }
}

# Take the tree's buffers off each pad-fed mux
# The tree builder balances the pad's net like any other and put three buffers between the SPI clock pad and its muxes,
# which stand beside the pad. spi_miso has about 2 ns for its whole clock path, so the pad drives the muxes directly.
proc unbuffer_pad_muxes {} {
  set names {}
  foreach inst $::pad_muxes {
    $inst setPlacementStatus PLACED
    set chain [pad_driver_chain [[$inst findITerm A0] getNet]]
    if {$chain eq ""} {
      error "clock gates: [$inst getName] is no longer fed from a pad"
    }
    foreach buffer [lindex $chain 1] {
      if {[$buffer getName] ni $names} {
        lappend names [$buffer getName]
      }
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "clock gates: [llength $names] buffers taken off [llength $::pad_muxes] pad-fed muxes"
}

# Put a buffer behind each clock node with a long output net
# The gates and test muxes are single-strength cells. Where the tree builder splits a gate's loads into a memory tree
# and a register tree, or starts its tree away from the gate, the gate drives hundreds of micrometres of wire, which
# came out over 1 ns slower once routed than the placement estimate.
proc buffer_clock_nodes {reach {near_direct 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set buffered 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $cell]} {
      set output [$inst findITerm GCLK]
    } elseif {[string match sg13g2_mux2* $cell] && [string match *clock_mux* [$inst getName]]} {
      set output [$inst findITerm X]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {!$near_direct || abs($load_x - $x) + abs($load_y - $y) > $reach} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set far 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far <= $reach} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_node_buffer_$buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block clock_node_buffer_${buffered}_clk]
    $driven setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    lappend ::node_nets $driven
    incr buffered
  }
  puts "clock gates: $buffered long gate outputs buffered"
}

# Split clock nets beyond the fanout limit
# The tree builder leaves nets below an inverter unbuilt, such as the SPI transmit gate's. Each such net's sinks are
# taken in groups of eight along x, and each group gets a buffer at its centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![regexp {clk|clock} [$net getName]]} {
      continue
    }
    set loads {}
    set clock_loads 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
        set cell [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {!($pin in {CLK GATE} || ($pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $cell]))} {
          set clock_loads 0
        }
      }
    }
    if {[llength $loads] <= $limit || !$clock_loads} {
      continue
    }
    if {[llength $loads] > $limit * $limit} {
      puts "clock gates: [$net getName] has [llength $loads] loads, too many to split in one level"
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set x_sum 0
      set y_sum 0
      foreach load $group {
        incr x_sum [lindex $load 0]
        incr y_sum [lindex $load 1]
      }
      set name clock_split_$split
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set driven [odb::dbNet_create $block ${name}_clk]
      $driven setSigType CLOCK
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $driven
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      incr split
    }
  }
  puts "clock gates: $split buffers added on nets over a fanout of $limit"
}

# Bring the tree's buffers back beside their nets
# The tree builder sets a branch point where the wires meet, often inside a macro row, and legalization then moved the
# buffer to the row's far edge, up to 700 um from its loads, which left clock slews up to 510 ps at typical. Each
# buffer further than the given reach from the mean of its driver and load pins moves there. Three passes let the
# upper levels follow the lower ones.
proc recentre_tree_buffers {reach} {
  set block [ord::get_db_block]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend buffers $inst
    }
  }
  set moved {}
  set travel 0.0
  foreach pass {1 2 3} {
    foreach inst $buffers {
      set x_sum 0
      set y_sum 0
      set count 0
      foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} {
            continue
          }
          set box [$iterm getBBox]
          incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {$x_sum / $count - ([$box xMax] - [$box xMin]) / 2}]
      set y [expr {$y_sum / $count - ([$box yMax] - [$box yMin]) / 2}]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$distance <= $reach} {
        continue
      }
      $inst setLocation $x $y
      set travel [expr {$travel + $distance}]
      if {[$inst getName] ni $moved} {
        lappend moved [$inst getName]
      }
    }
  }
  puts [format "clock tree: %d of %d buffers moved back to their nets, %.0f um in all" [llength $moved] \
    [llength $buffers] [expr {$travel / [$block getDbUnitsPerMicron]}]]
}

# Give each clock node's registers a branch of their own
# A gate that drives lower gates and registers gets one buffer at the registers' centre, which takes them over. The
# tree builder then builds only the registers' branch, and the lower gates and memories take the gate's output
# directly, instead of through a second tree that the builder started from the gate.
proc is_clock_node_pin {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([string match sg13g2_slgcp* $cell] && $pin eq "CLK")
    || ([string match sg13g2_mux2* $cell] && $pin in {A0 A1})
    || ([string match sg13g2_inv* $cell] && $pin eq "A")}]
}

# Find the net that each clock starts on
# A port's clock starts at its input pad's core pin, and a generated clock at the pin that defines it.
proc clock_root_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach pin [[sta::find_clock [get_name $clock]] sources] {
      if {[$pin is_top_level_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
        foreach iterm [$net getITerms] {
          if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm p2c] getNet]
          }
        }
      } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
      }
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc split_clock_nodes {wide} {
  set block [ord::get_db_block]
  set ::node_location [dict create]
  set db [ord::get_db]
  set ::node_nets {}
  set ::register_nets {}
  set ::trunk_nets {}
  set ::clock_pads {}
  set split 0
  set roots [clock_root_nets]
  set nets $roots
  foreach root $roots {
    foreach inst [clock_nodes_below $root] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach net $nets {
    set nodes {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        lappend ::clock_pads $iterm
      } elseif {[is_clock_node_pin $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
        lappend nodes $iterm
      } else {
        lappend registers $iterm
      }
    }
    set from_pad 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
        set from_pad 1
      }
    }
    if {$from_pad} {
      lappend ::trunk_nets $net
      continue
    }
    if {![llength $nodes]} {
      set groups [register_groups $registers $wide]
      if {[llength $groups] == 1} {
        lappend ::register_nets $net
        continue
      }
      lappend ::node_nets $net
      foreach group $groups {
        lappend ::register_nets [branch_off $group clock_branch_$split]
        incr split
      }
      continue
    }
    lappend ::node_nets $net
    if {![llength $registers]} {
      continue
    }
    foreach group [register_groups $registers $wide] {
      lappend ::register_nets [branch_off $group clock_branch_$split]
      incr split
    }
  }
  puts "clock gates: $split register branches split off, [llength $::node_nets] node nets driven directly,\
    [llength $::trunk_nets] trunks and [llength $::register_nets] register nets for the tree builder"
}

# Drive each forwarded clock's output pad from beside its driver
# Grouped with the message registers, the msg_clk pad got two tree levels of its own on its way to the east edge,
# 0.2 ns after the mux output, and the message port's hold at the fast corner fell to 13 ps. The pad hangs from one
# buffer beside the mux instead, on a net that the tree builder does not build.
proc buffer_clock_pads {} {
  set block [ord::get_db_block]
  set added 0
  foreach iterm $::clock_pads {
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "clock gates: no driver for the pad [[$iterm getInst] getName]"
    }
    set name clock_pad_$added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block ${name}_clk]
    $driven setSigType CLOCK
    $iterm disconnect
    $iterm connect $driven
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    puts "clock gates: pad [[$iterm getInst] getName] driven by $name beside [$driver getName]"
    incr added
  }
  if {$added == 0} {
    error "clock gates: no clock output pad found"
  }
}

# Split registers whose box spans more than the given width and height together
# The sample port's capture registers lie along the west and south pads, and a single tree from their centre reached
# them through long nets behind drive-8 buffers, 4.1 to 4.6 ns after the clock's source in capture on the routed
# wires. Each part of such a spread gets a tree of its own.
proc register_groups {registers wide} {
  set block [ord::get_db_block]
  set loads [lmap iterm $registers {concat [pin_centre $iterm] [list $iterm]}]
  set groups {}
  foreach group [load_groups $loads [llength $loads] [expr {$wide * [$block getDbUnitsPerMicron]}]] {
    lappend groups [lmap load $group {lindex $load 2}]
  }
  return $groups
}

# Move some loads behind a new drive-8 buffer at their centre
proc branch_off {iterms name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    incr x_sum $x
    incr y_sum $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  $buffer setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set driven [odb::dbNet_create $block ${name}_clk]
  $driven setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  return $driven
}

# Name the nets that the tree builder builds
# Database names keep their escapes, and the builder takes them as one string.
proc tree_nets {nets} {
  return [join [lmap net $nets {$net getName}] " "]
}

# Drive a gate net of more than eight loads through a buffer for each group of eight
# Loads are split in halves across the wider side of their box until each group holds eight at most.
proc load_groups {loads limit {span 0}} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $limit && ($span == 0 || $width + $height <= $span))} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [load_groups [lrange $loads 0 [expr {$half - 1}]] $limit $span] \
    [load_groups [lrange $loads $half end] $limit $span]]
}

proc group_gate_loads {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach net $::node_nets {
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lassign [pin_centre $iterm] x y
          lappend loads [list $x $y $iterm]
        }
      }
      if {[llength $loads] <= $limit} {
        break
      }
      foreach group [load_groups $loads $limit] {
        set x_sum 0
        set y_sum 0
        foreach load $group {
          incr x_sum [lindex $load 0]
          incr y_sum [lindex $load 1]
        }
        set name clock_group_$added
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set driven [odb::dbNet_create $block ${name}_clk]
        $driven setSigType CLOCK
        foreach load $group {
          [lindex $load 2] disconnect
          [lindex $load 2] connect $driven
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        incr added
      }
    }
  }
  puts "clock gates: $added group buffers on gate nets over a fanout of $limit"
}

# Resize every buffer between the clk pad and the first gates
proc upsize_trunk {master} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pending [list [[[$iterm getInst] findITerm p2c] getNet]]
    }
  }
  set resized 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]
          || [[$inst findITerm X] getNet] eq "NULL"} {
        continue
      }
      replace_cell [$inst getName] $master
      lappend pending [[$inst findITerm X] getNet]
      incr resized
    }
  }
  puts "clock tree: $resized trunk buffers made $master"
}

# Give a memory's clock pins a buffer of their own where their driver is far
proc buffer_macro_clocks {reach} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
        dict lappend pins [$iterm getNet] $iterm
      }
    }
    dict for {net iterms} $pins {
      set x_sum 0
      set y_sum 0
      foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr {$x_sum / [llength $iterms]}]
      set y [expr {$y_sum / [llength $iterms]}]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [pin_centre $driver] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
        continue
      }
      set name clock_macro_$added
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driven [odb::dbNet_create $block ${name}_clk]
      $driven setSigType CLOCK
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $driven
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      incr added
    }
  }
  puts "clock gates: $added memory clock buffers beside their memories"
}
