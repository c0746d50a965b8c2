# Reset trees

# Collect the loads below a net through its buffers
proc buffered_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

# Split points in halves along the longer side until each group holds at most size
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] [split_points [lrange $sorted $half end] $size]]
}

# Drive a net's loads through a tree of its own
# Each group of at most eight loads gets a buffer at its centre, level by level, until one buffer drives the rest.
proc build_tree {net loads name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set points {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set count 0
  set level 0
  while {[llength $points] > 1} {
    set next {}
    foreach group [split_points $points 8] {
      set x_sum 0
      set y_sum 0
      foreach point $group {
        incr x_sum [lindex $point 0]
        incr y_sum [lindex $point 1]
      }
      set x [expr {$x_sum / [llength $group]}]
      set y [expr {$y_sum / [llength $group]}]
      set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driven [odb::dbNet_create $block ${name}_$count]
      foreach point $group {
        [lindex $point 2] connect $driven
      }
      [$buffer findITerm X] connect $driven
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }
  return [list $count $level]
}

# Rebuild the reset trees
# Repair after placement and after the clock tree fans a reset out through chains of drive-1 buffers, up to ten deep,
# and sign-off found the datapath reset 0.68 ns late for recovery at the sample buffer's collars. Each net whose
# buffers reach at least the given number of reset pins loses those buffers and gets a tree of its own. Delay cells
# that hold repair put on a branch stay as loads.
# Spare cells start no tree, and a spare buffer, whose output is open, counts as a plain load.
proc rebuild_reset_trees {least} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || ![[$inst getMaster] isCore]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {[$output isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend roots $net
      }
    }
  }

  set trees 0
  foreach net $roots {
    lassign [buffered_loads $net] loads buffers
    set resets 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$resets < $least} {
      continue
    }
    set driven {}
    foreach buffer $buffers {
      lappend driven [[$buffer findITerm X] getNet]
      foreach iterm [$buffer getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $buffer
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach old $driven {
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    lassign [build_tree $net $loads reset_tree_$trees] count levels
    puts "reset tree: [$net getName] drives $resets reset pins of [llength $loads] loads,\
      [llength $buffers] buffers replaced by $count in $levels levels"
    incr trees
  }
}
