# Clock tree at one corner

set corner $::env(CLOCK_TREE_CORNER)
set out $::env(CLOCK_TREE_OUT)
set corners [list $corner]
source [file join $::env(FLOW_DIR) setup.tcl]
read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read parasitics and constraints
read_spef -corner $corner $::env(CLOCK_TREE_SPEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::worst_slack -max

# List the clocks
set handle [open $out/clocks_$corner.tsv w]
foreach clock [sta::all_clocks] {
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  puts $handle [join [list [get_name $clock] [$clock is_generated] [$clock period] [join $sources " "]] \t]
}
close $handle

# Count the clock gates above a net
# The walk passes buffers, inverters, delay cells and pads, follows test clock muxes on A0 (test_mode is 0 in func), and
# stops at any other driver, such as the divider register of the message clock. Levels are kept by net.
set net_levels [dict create]
set path_cells [dict create]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gate_level {net} {
  set passed {}
  set gates 0
  set base 0
  while {$net ne "NULL" && $net ne ""} {
    if {[dict exists $::net_levels $net]} {
      set base [dict get $::net_levels $net]
      break
    }
    lappend passed [list $net $gates]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      incr gates
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set input A
    } elseif {[regexp {^sg13g2_mux2_} $master]} {
      set input A0
    } elseif {[regexp {^sg13g2_IOPadOut} $master]} {
      set input c2p
    } else {
      break
    }
    dict set ::path_cells [$inst getName] 1
    set net [[$inst findITerm $input] getNet]
  }
  set total [expr {$gates + $base}]
  foreach entry $passed {
    dict set ::net_levels [lindex $entry 0] [expr {$total - [lindex $entry 1]}]
  }
  return $total
}

# Read the late clock arrival at a sink's rising edge, less the clock's edge time, by clock
proc insertion_delays {pin} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
      if {![dict exists $found $clock] || $delay > [dict get $found $clock]} {
        dict set found $clock $delay
      }
    }
    $paths finish
  }
  return $found
}

proc write_sink {handle kind pin net} {
  set level [gate_level $net]
  set delays [insertion_delays $pin]
  if {![dict size $delays]} {
    puts $handle [join [list none $kind $level [get_full_name $pin] nan] \t]
  }
  dict for {clock delay} $delays {
    puts $handle [join [list $clock $kind $level [get_full_name $pin] [format %.4f $delay]] \t]
  }
}

# Map timer names to instances
# Database names escape the brackets and the timer's do not.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# Write every sink with its clock, kind, gate level and insertion delay
set handle [open $out/sinks_$corner.tsv w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {![dict exists $instances $name]} {
    error "clock tree: no database instance for [get_full_name $pin]"
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_name [$pin port]]]
  write_sink $handle register $pin [$iterm getNet]
}

# Take a memory's clock pins from the tags at its inputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[dict size [insertion_delays $pin]]} {
      write_sink $handle memory $pin [$iterm getNet]
    }
  }
}

# Take clocks forwarded to output ports at the port
foreach clock [sta::all_clocks] {
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      write_sink $handle port $pin [[$block findBTerm [get_full_name $pin]] getNet]
    }
  }
}
close $handle

# Check that every clock net walked has parasitics
# A pad's bond pin joins its port without a routed wire, so its net is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
set missing {}
dict for {net level} $net_levels {
  set driver [net_driver $net]
  if {$driver ne "" && ![string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
    set name "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    if {[dict exists $unannotated $name]} {
      lappend missing $name
    }
  }
}
puts [lindex [split $annotation \n] 0]
if {[llength $missing]} {
  error "clock tree: [llength $missing] clock nets have no parasitics, first driven by [lindex $missing 0]"
}

# List the buffers, inverters, delay cells, gates, muxes and latches, marking those on clock paths
set handle [open $out/cells_$corner.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(buf|inv|dlygate|s?lgcp|mux2|dllrq)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set on_clock [dict exists $path_cells [$inst getName]]
  puts $handle [join [list [$inst getName] [$master getName] [format %.3f $area] $on_clock] \t]
}
close $handle
puts "clock tree: $corner done"
