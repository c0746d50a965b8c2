# Test clock balance on extracted wires

# In test_mode the sample, SPI and message registers take clk through their test clock muxes' A1 pins. The clock tree
# stage delays each A1 until the latest register under the mux meets the tree's target, which leaves the port
# registers early: sign-off of 26d8883 put the sample port registers 0.8 to 1.1 ns and msg_valid's register 1.47 ns
# before the mean at the slow corner in capture, against 0.5 ns. This session reads the routed wires, so it measures
# the port registers themselves and delays each mux's A1 until the middle of its port registers' spread meets the mean
# clock arrival at all registers of clk, which is what sign-off measures port skew against (its at_mean_arrival). In
# operation A1 is unselected, so func is untouched.

# Pads that carry a clock, a reset or a mode, and no port data
set test_clock_skipped_pads {u_pad_clk u_pad_samp_clk u_pad_spi_sclk u_pad_rst_n u_pad_pps u_pad_test_mode u_pad_scan_en}

# Registers that drive an output pad through buffers and delay cells
proc output_registers {} {
  set registers {}
  foreach register [port_registers] {
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_output_pad [$iterm getNet]]} {
        lappend registers $register
        break
      }
    }
  }
  return $registers
}

proc reaches_output_pad {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match sg13g2_IOPadOut* $cell]} {
        return 1
      }
      if {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

# Registers that an input pad reaches, through buffers and delay cells to their data or scan input, or through up to
# the given number of levels of other logic to their data input
proc input_registers {{levels 0}} {
  set registers {}
  foreach pad [$::block getInsts] {
    if {[$pad getName] in $::test_clock_skipped_pads || [[$pad getMaster] getName] ne "sg13g2_IOPadIn"} {
      continue
    }
    set nets [list [list [[$pad findITerm p2c] getNet] 0]]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $cell]} {
          if {$pin in {D SCD} && ($depth == 0 || $pin eq "D")} {
            lappend registers $inst
          }
        } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
          lappend nets [list [[$inst findITerm X] getNet] $depth]
        } elseif {$depth < $levels && [string match sg13g2_* $cell]
                  && ![regexp {^sg13g2_(dllrq|lgcp|slgcp|IOPad|antenna)} $cell]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Registers that a port reaches through buffers and delay cells, or that reach a port so
proc port_registers {} {
  set registers [input_registers]
  foreach pad [$::block getInsts] {
    if {[$pad getName] in $::test_clock_skipped_pads || ![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
      continue
    }
    set net [[$pad findITerm c2p] getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set cell [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $cell]} {
        lappend registers $driver
        break
      }
      if {![string match sg13g2_buf* $cell] && ![string match sg13g2_dlygate* $cell]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}

# Registers clocked from a net, through clock buffers, delay cells, inverters and clock gates
proc clocked_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $cell] && $pin eq "CLK"} {
        lappend registers $inst
      } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv* $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match sg13g2_slgcp* $cell] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $registers
}

# The slow-corner latency of each register of clk, in ns, by the timer's name
proc clk_latencies {} {
  set found [dict create]
  set all [::clock_arrival::latencies]
  if {![dict exists $all clk]} {
    error "test clock balance: no register latency for clk"
  }
  dict for {pin corners} [dict get $all clk] {
    if {[dict exists $corners slow]} {
      dict set found [sta::get_full_name [$pin instance]] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $found
}

proc mean_latency {latencies registers} {
  set values {}
  foreach inst $registers {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $latencies $name]} {
      error "test clock balance: no latency for $name"
    }
    lappend values [dict get $latencies $name]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delay cells are named on from the clock tree stage's last one
proc balance_test_clocks {} {
  set last -1
  foreach inst [$::block getInsts] {
    if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> index] && $index > $last} {
      set last $index
    }
  }
  set ::delay_count [expr {$last + 1}]
  set_case_analysis 1 [get_ports test_mode]
  set latencies [clk_latencies]
  set ports [port_registers]
  set muxed {}
  set groups {}
  foreach inst [$::block getInsts] {
    if {![string match *clock_mux* [$inst getName]] || ![string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      continue
    }
    set under {}
    foreach register [clocked_registers [[$inst findITerm X] getNet]] {
      if {$register in $ports} {
        lappend under $register
      }
    }
    if {[llength $under]} {
      lappend groups [list $inst $under]
      lappend muxed {*}$under
    }
  }
  set rest [lmap register $ports {expr {$register in $muxed ? [continue] : $register}}]
  if {![llength $rest] || ![llength $groups]} {
    error "test clock balance: [llength $rest] port registers on the tree and [llength $groups] muxes with port registers"
  }
  set outputs [output_registers]
  # Sign-off of 20aaf86 put the sample port registers 0.13 to 0.79 ns after that mean and msg_data's 0.47 to 0.60 ns
  # after it, since the balance then aimed each mux's mean at the mean of the other port registers (5.2 ns against
  # sign-off's 4.92 ns). A group's spread (0.66 ns for the sample registers, on three leaves) fits the 1 ns window only
  # when its middle, not its mean, sits at the target.
  puts [format "test clock balance: %d port registers, %d on the tree, mean clock arrival %.3f ns" [llength $ports] \
    [llength $rest] [mean_clock_arrival clk slow]]

  # The first repair balances the groups before it repeats the clock nets out to their far sinks, which at 1ee6e3d put
  # the sample port registers' middle 0.23 ns after the target in the second repair, with a spread of 0.64 ns, and the
  # latest 0.55 ns after the mean. A group whose middle stands late loses delay cells from in front of its mux instead.
  # A delay chain's cells give less than their nominal step on short wires, so a second round takes up what is left
  foreach round {1 2} {
    set target [mean_clock_arrival clk slow]
    foreach group $groups {
      lassign $group mux under
      set values [lmap register $under {mean_latency $latencies [list $register]}]
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
      set gap [expr {$target - $middle}]
      puts [format "test clock balance: round %d, %s, %d port registers from %.3f to %.3f ns, target %.3f ns" $round \
        [$mux getName] [llength $under] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
      if {$gap > $::balance_tolerance} {
        insert_delay [list [$mux findITerm A1]] $gap
        puts [format "test clock balance: %.3f ns in front of %s/A1" $gap [$mux getName]]
      } elseif {$gap < -$::balance_tolerance} {
        set removed [remove_delay [$mux findITerm A1] [expr {-$gap}]]
        puts [format "test clock balance: %.3f ns taken from in front of %s/A1" $removed [$mux getName]]
      }
    }
    set latencies [clk_latencies]
  }

  # A port register on the tree that stands late behind a delay chain of the clock balance takes its clock from
  # further up the chain. Sign-off of 20aaf86 put the sample buffer's read register rdata[31], the first flop of scan
  # chain 0, 0.74 ns after the mean, behind six delay cells that give the memory's read data more time; its data input
  # had 1.83 ns of setup slack at the slow corner in operation.
  advance_late_registers $rest [mean_clock_arrival clk slow] 0.35
  set latencies [clk_latencies]

  # An output register that still stands early gets a delay of its own. Its clock then comes later in operation too,
  # which its output budget allows: the message outputs have 19 ns of msg_clk's 34 ns, and irq and scan_out are bounded
  # from their register's clock pin. A register that an input also reaches is left alone, since a later clock costs
  # that input hold: at 9ce961e msg_valid's register, behind msg_ready, missed hold by 0.42 ns in capture. msg_ready
  # reaches it through the message unit's logic, which the trace at bfaf8fd did not follow, so it follows eight levels.
  set target [mean_clock_arrival clk slow]
  set inputs [input_registers 8]
  foreach register $outputs {
    if {$register in $inputs} {
      continue
    }
    set gap [expr {$target - [mean_latency $latencies [list $register]]}]
    if {$gap > 0.3} {
      insert_delay [list [$register findITerm CLK]] $gap
      puts [format "test clock balance: %.3f ns in front of %s/CLK" $gap [$register getName]]
    }
  }
  set latencies [clk_latencies]
  set values [lmap register $ports {mean_latency $latencies [list $register]}]
  puts [format "test clock balance: port registers from %.3f to %.3f ns, mean clock arrival %.3f ns" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_clock_arrival clk slow]]
  set_case_analysis 0 [get_ports test_mode]
}

# The slow-corner arrival of clk's rising edge at a pin, in ns, or an empty string where clk reaches it inverted
proc clock_arrival_at {iterm} {
  set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "test clock balance: no timer pin for $name"
  }
  # The timer brings its arrivals up to date for a slack, not for a path iterator
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [expr {[dict get $arrivals clk slow] * 1e9}]
}

# The driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the buffer or delay cell that drives a clock net, or nothing where the branch ends
proc branch_buffer {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_buf* $cell] && ![string match sg13g2_dlygate* $cell]} {
    return ""
  }
  return $inst
}

# Move registers that stand more than the limit after the target up the delay chain in front of their leaf
# From the register the walk passes tree buffers to the last cell of a chain of the clock balance (clock_delay_*), and
# then climbs the chain one cell at a time, until the input of a cell arrives within the limit less 0.1 ns, which
# leaves room for the new wire. The register's clock pin joins that input's net.
proc advance_late_registers {registers target limit} {
  foreach register $registers {
    set clock [$register findITerm CLK]
    set latency [mean_latency [clk_latencies] [list $register]]
    if {$latency <= $target + $limit} {
      continue
    }
    set net [$clock getNet]
    set chosen ""
    for {set depth 0} {$depth < 40} {incr depth} {
      set inst [branch_buffer $net]
      if {$inst eq ""} {
        break
      }
      set input [$inst findITerm A]
      if {[string match clock_delay_* [$inst getName]]} {
        set arrival [clock_arrival_at $input]
        if {$arrival eq ""} {
          break
        }
        set chosen [$input getNet]
        if {$arrival <= $target + $limit - 0.1} {
          break
        }
      } elseif {$chosen ne ""} {
        break
      }
      set net [$input getNet]
    }
    if {$chosen eq ""} {
      puts [format "test clock balance: %s at %.3f ns, with no delay chain in front of it" [$register getName] $latency]
      continue
    }
    $clock disconnect
    $clock connect $chosen
    puts [format "test clock balance: %s moved from %.3f to %.3f ns, onto %s" [$register getName] $latency \
      [mean_latency [clk_latencies] [list $register]] [$chosen getName]]
  }
}

# Take delay cells of the clock balance out from in front of a pin, the nearest first, while the delay taken stays
# within the given time and half the balance tolerance; returns the delay taken, in ns. A cell goes only while the pin
# is the sole load of its output, antenna diodes aside.
proc remove_delay {iterm delay} {
  set removed 0.0
  while 1 {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match clock_delay_* [$inst getName]]} {
      break
    }
    set diodes {}
    set others 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [$load getId] == [$iterm getId]} {
        continue
      }
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$load getInst]
      } else {
        incr others
      }
    }
    if {$others} {
      break
    }
    set input [$inst findITerm A]
    set after [clock_arrival_at $iterm]
    set before [clock_arrival_at $input]
    if {$after eq "" || $before eq "" || $removed + $after - $before > $delay + $::balance_tolerance / 2} {
      break
    }
    set up [$input getNet]
    $iterm disconnect
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $up
    set removed [expr {$removed + $after - $before}]
  }
  return $removed
}
