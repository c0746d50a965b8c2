# Test clock balance on extracted wires

# In test_mode the sample, SPI and message registers take clk through their test clock muxes' A1 pins. The clock tree
# stage delays each A1 until the latest register under the mux meets the tree's target, which leaves the port
# registers early: sign-off of 26d8883 put the sample port registers 0.8 to 1.1 ns and msg_valid's register 1.47 ns
# before the mean of the 46 port registers at the slow corner in capture, against 0.5 ns. This session reads the
# routed wires, so it measures the port registers themselves and delays each mux's A1 by the gap between the mean of
# its port registers and the mean of those on the rest of the tree. In operation A1 is unselected, so func is untouched.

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
  # The muxes' port registers outnumber the rest and set the mean, so the target is also kept within 0.35 ns of the
  # latest port register on the tree that no delay of its own can move: one that a port reaches
  set outputs [output_registers]
  set target [mean_latency $latencies $rest]
  set latest [tcl::mathfunc::max {*}[lmap register $rest {
    expr {$register in $outputs ? [continue] : [mean_latency $latencies [list $register]]}
  }]]
  puts [format "test clock balance: %d port registers, %d on the tree at a mean of %.3f ns, latest input register %.3f ns" \
    [llength $ports] [llength $rest] $target $latest]
  set target [expr {max($target, $latest - 0.35)}]

  # A delay chain's cells give less than their nominal step on short wires, so a second round takes up what is left
  foreach round {1 2} {
    foreach group $groups {
      lassign $group mux under
      set mean [mean_latency $latencies $under]
      set gap [expr {$target - $mean}]
      puts [format "test clock balance: round %d, %s, %d port registers at a mean of %.3f ns" $round [$mux getName] \
        [llength $under] $mean]
      if {$gap > $::balance_tolerance} {
        insert_delay [list [$mux findITerm A1]] $gap
        puts [format "test clock balance: %.3f ns in front of %s/A1" $gap [$mux getName]]
      }
    }
    set latencies [clk_latencies]
  }

  # An output register that still stands early gets a delay of its own. Its clock then comes later in operation too,
  # which its output budget allows: the message outputs have 19 ns of msg_clk's 34 ns, and irq and scan_out are bounded
  # from their register's clock pin. A register that an input also reaches is left alone, since a later clock costs
  # that input hold: at 9ce961e msg_valid's register, behind msg_ready, missed hold by 0.42 ns in capture. msg_ready
  # reaches it through the message unit's logic, which the trace at bfaf8fd did not follow, so it follows eight levels.
  set target [mean_latency $latencies $ports]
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
  puts [format "test clock balance: port registers from %.3f to %.3f ns, mean %.3f ns" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_latency $latencies $ports]]
  set_case_analysis 0 [get_ports test_mode]
}
