# Macro clock branch

# Find the registers feeding a macro
proc macro_feeders {macro} {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set feeders {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend feeders [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $feeders
}

# Read the mean clock latency of a pin, at the slow corner unless told
proc pin_latency {pin {corner slow}} {
  set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $latency clk $corner]} {
    return ""
  }
  return [expr {[dict get $latency clk $corner] * 1e9}]
}

# Measure how far each macro clock is ahead of its feeders
proc macro_advances {} {
  sta::worst_slack_cmd max
  set found {}
  foreach name [array names ::macro_feeders] {
    set macro_latency [pin_latency [get_pins $name/A_CLK]]
    set latencies {}
    foreach pin $::macro_feeders($name) {
      set latency [pin_latency $pin]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
    if {$macro_latency eq "" || ![llength $latencies]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set earliest [tcl::mathfunc::min {*}$latencies]
    dict set found $name [list $macro_latency $mean $earliest [llength $latencies]]
  }
  return $found
}

proc report_macro_clock {file} {
  set handle [open $file w]
  puts $handle [format "%-44s %8s %8s %8s %8s %8s" macro macro_ns feeders mean_ns first_ns advance]
  set advances {}
  dict for {name figures} [macro_advances] {
    lassign $figures macro_latency mean earliest count
    lappend advances [expr {$mean - $macro_latency}]
    puts $handle [format "%-44s %8.3f %8d %8.3f %8.3f %8.3f" $name $macro_latency $count $mean $earliest [expr {$mean - $macro_latency}]]
  }
  puts $handle [format "advance from %.3f to %.3f ns at the slow corner" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
  close $handle
  puts "macro clock: [exec tail -1 $file]"
}

# Collect the feeders once
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_feeders([$inst getName]) [macro_feeders [get_cells [$inst getName]]]
  }
}

# Hold each macro's clock ahead of its earliest feeder
# Feeders that arrive less than the lead after the macro's clock are delayed at their own clock pins, a chain for
# each net, in two rounds. The lead is checked at both corners, since delay cells lose more of their delay at the
# fast corner than the buffers of the memories' branches: a fast-corner shortfall is made up by its slow-corner
# equivalent, at the given ratio of fast to slow delay. The macro's own clock is never delayed, since its read data
# lands in a collar register that runs with the other registers. A chain that clocks three or more feeders ends in a
# drive-4 buffer, which the second repair once put in after the lead was set and so took up to 0.1 ns of it back. On
# extracted wires the session keeps its parasitics, and the new chains' short nets go without. Given a setup margin,
# a chain is held to the setup slack of the paths that its feeders launch, less that margin: a feeder such as
# bist_active reaches every memory and launches paths across the chip. Returns the feeders delayed.
proc lead_macros {slow_lead fast_lead ratio {estimate 1} {setup_keep ""}} {
  set delayed {}

  # Name new cells on from the last delay cell
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_delay|memory_lead)_(\d+)$} [$inst getName] -> - index] && $index >= $::delay_count} {
      set ::delay_count [expr {$index + 1}]
    }
  }
  foreach round {1 2} {
    sta::worst_slack_cmd max
    set shortfalls [dict create]
    set groups [dict create]
    foreach name [array names ::macro_feeders] {
      set clock_pin [get_pins $name/A_CLK]
      set macro_slow [pin_latency $clock_pin slow]
      set macro_fast [pin_latency $clock_pin fast]
      if {$macro_slow eq "" || $macro_fast eq ""} {
        error "macro clock: no clk latency at $name/A_CLK"
      }
      foreach pin $::macro_feeders($name) {
        set slow [pin_latency $pin slow]
        set fast [pin_latency $pin fast]
        if {$slow eq "" || $fast eq ""} {
          continue
        }
        set shortfall [expr {max($macro_slow + $slow_lead - $slow, ($macro_fast + $fast_lead - $fast) / $ratio)}]
        if {$shortfall <= $::balance_tolerance} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {![dict exists $shortfalls $net] || [dict get $shortfalls $net] < $shortfall} {
          dict set shortfalls $net $shortfall
        }
        if {![dict exists $groups $net] || $iterm ni [dict get $groups $net]} {
          dict lappend groups $net $iterm
        }
      }
    }
    dict for {net iterms} $groups {
      set delay [dict get $shortfalls $net]

      # Hold back a delay that the feeders' own paths cannot carry
      if {$setup_keep ne ""} {
        set cells [lmap iterm $iterms {get_cells [[$iterm getInst] getName]}]
        set path [lindex [find_timing_paths -from $cells -path_delay max -group_path_count 1] 0]
        if {$path ne "" && [get_property $path slack] - $setup_keep < $delay} {
          set delay [expr {[get_property $path slack] - $setup_keep}]
          puts [format "macro clock: %s held to %.3f ns of delay by its setup" [$net getName] $delay]
          if {$delay <= $::balance_tolerance} {
            continue
          }
        }
      }
      set last [expr {[llength $iterms] >= 3 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
      insert_delay $iterms $delay $last "" memory_lead
      foreach iterm $iterms {
        if {[[$iterm getInst] getName] ni $delayed} {
          lappend delayed [[$iterm getInst] getName]
        }
      }
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
    puts "macro clock: round $round, feeders delayed on [dict size $groups] nets"
  }
  return $delayed
}

# Report the setup of every path that a delayed feeder launches
# A feeder such as the sample buffer's frame_busy launches paths across the chip, which lose what its clock gains.
proc report_feeder_setup {feeders file} {
  set handle [open $file w]
  puts $handle [format "%-60s %9s" feeder setup_ns]
  set worst ""
  foreach name [lsort $feeders] {
    set path [lindex [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      puts $handle [format "%-60s %9s" $name unconstrained]
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    puts $handle [format "%-60s %9.3f" $name $slack]
  }
  if {$worst eq ""} {
    puts $handle "no delayed feeder"
  } else {
    puts $handle [format "%d delayed feeders, worst setup %.3f ns" [llength $feeders] $worst]
  }
  close $handle
  puts "macro clock: [exec tail -1 $file]"
}
