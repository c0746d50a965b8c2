# Clock net repeaters

# Repeat clock nets out to their far sinks where their slew is high
# Sign-off of 26d8883 found 22 clock pins over 150 ps of slew at typical, up to 832 ps, each on a tree or delay-chain
# net whose buffer stands 250 to 700 um from some of its sinks: legalization moves tree buffers out of the macro rows,
# and a leaf can take registers on both sides of a row. Sinks farther than the given distance from their driver get a
# drive-8 buffer of their own, on the same net, in groups of at most eight that span less than that distance, and so
# do the net's near sinks, so that every sink gets one buffer more and the net's sinks keep their balance; at 9ce961e
# only the far sinks were repeated, which put a buffer's delay between them and the near ones. Each buffer stands at
# the pin nearest its group's centre, since a memory's origin lies across the memory from its clock pin, and the
# net's own driver becomes at least a drive-8 buffer, since it now drives the longer wires. The tree builder now
# spaces its buffers 300 um apart, so distance alone put repeaters on 531 nets, 780 of the 1,036 behind the
# tree's last level, and raised the mean clock arrival by 0.37 ns, while only 100 of 6,623 clock pins had more than
# 0.15 ns of slew at the slow corner on the routed wires. A net is therefore repeated only where one of its sinks is
# also over the given slew at the slow corner, or lies more than twice
# the distance away, or is a lockup latch. The latches move in this same session, so their nets carry no extracted
# wire yet, and the first clean run of this rule left twelve latch gates at up to 412 ps at typical. Called again on
# later wires with by_distance off, it repeats by slew alone.
proc repeat_far_clock_sinks {distance slew {by_distance 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {$distance * [$block getDbUnitsPerMicron]}]

  # Name new repeaters on from the last one
  set repeated 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_repeat_(\d+)$} [$inst getName] -> index] && $index >= $repeated} {
      set repeated [expr {$index + 1}]
    }
  }
  set first $repeated
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK B_CLK}} {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_sdf* $cell] || [string match sg13g2_dllrq* $cell] || [string match sg13g2_slgcp* $cell]
            || [[[$iterm getInst] getMaster] isBlock]} {
          lappend sinks $iterm
        }
      }
    }
    if {$driver eq "" || ![llength $sinks] || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x0 y0
    set far 0
    set points {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend points [list $x $y $iterm]
      set distance_to [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance_to > 2 * $reach || ($distance_to > $reach && [[$iterm getMTerm] getName] eq "GATE_N")} {
        set far 2
      } elseif {$distance_to > $reach && $far < 1} {
        set far 1
      }
    }
    if {!$far || (($far < 2 || !$by_distance) && [worst_sink_slew $sinks] <= $slew)} {
      continue
    }
    incr nets
    if {[[$driver getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
      replace_cell [$driver getName] sg13g2_buf_8
    }
    foreach group [split_points_within $points $reach] {
      set x_sum 0
      set y_sum 0
      foreach point $group {
        incr x_sum [lindex $point 0]
        incr y_sum [lindex $point 1]
      }
      set xc [expr {$x_sum / [llength $group]}]
      set yc [expr {$y_sum / [llength $group]}]
      set nearest ""
      foreach point $group {
        set gap [expr {abs([lindex $point 0] - $xc) + abs([lindex $point 1] - $yc)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap [lindex $point 0] [lindex $point 1]]
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clock_repeat_$repeated]
      $buffer setLocation {*}[lrange $nearest 1 2]
      $buffer setPlacementStatus PLACED
      set driven [odb::dbNet_create $block clock_repeat_${repeated}_clk]
      $driven setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $driven
      }
      incr repeated
    }
  }
  puts "eco: [expr {$repeated - $first}] clock repeaters on $nets nets with sinks over $distance um from their driver and $slew ns of slew"
}

# Read the worst slew at a set of sinks, in ns, on the session's wires
proc worst_sink_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "clock repeat: no timer pin for $name"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Split points in halves along the longer side until each group holds at most eight and spans less than the reach
proc split_points_within {points reach} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= 8 && $width + $height < $reach)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points_within [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [split_points_within [lrange $sorted $half end] $reach]]
}
