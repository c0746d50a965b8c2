# Buffers for long nets that the resizer leaves alone

# Clock pins of cells and memories: nets with one of these are clock nets and stay as the clock stages built them
set electrical_clock_pins {CLK GATE A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $::electrical_clock_pins} {
      return 1
    }
  }
  return 0
}

proc timer_pin {iterm} {
  set name "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "electrical: no timer pin for $name"
  }
  return $pin
}

# Put a new buffer between a driver and its net, or between a net and some of its loads
proc place_buffer {master name location} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc buffer_driver {iterm master name location} {
  set net [$iterm getNet]
  set buffer [place_buffer $master $name $location]
  set short [odb::dbNet_create $::block ${name}_net]
  $iterm disconnect
  $iterm connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
}

proc buffer_load {iterm master name location} {
  set net [$iterm getNet]
  set buffer [place_buffer $master $name $location]
  set short [odb::dbNet_create $::block ${name}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $short
  $iterm connect $short
}

# Buffer the logic cells that drive long wires slowly
# The resizer's setup repair could not buffer some nets on extracted wires (RSZ-0075, makeBufferedNet failed). At
# bfaf8fd one drive-1 XOR of the detector's mixer drove 158 fF into the four lanes at 2.03 ns of slew, which left
# lane 3 0.53 ns short of setup at the slow corner, within the cells' 2.51 ns slew limit, so that the design repair
# saw nothing either. Every logic cell's output that slews more than the given time at the slow corner over more
# than 60 um, on a path with less than the given setup slack, gets a drive-8 buffer beside it. Clock nets, buffers and
# delay cells are left to the stages that made them. A trial at 1.0 ns (115 outputs) left lane 3 0.11 ns short behind
# a drive-1 XNOR of the mixer at 0.71 ns of slew. At 0.6 ns with no slack bound the same database had 554 such
# outputs, and 17 with the bound of 0.5 ns, which keeps the buffers to the paths that need them.
proc buffer_slow_drivers {slew slack} {
  set span [expr {60 * [$::block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$::block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_* $cell] || [regexp {^sg13g2_(buf|dlygate|IOPad|Filler|Corner|fill|decap|antenna|tie|lgcp|slgcp)} $cell]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net isSpecial] || [clock_net $net]} {
        continue
      }
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] <= $span} {
        continue
      }
      set pin [timer_pin $iterm]
      if {[get_property $pin slew_max] > $slew && [get_property $pin slack_max] < $slack} {
        buffer_driver $iterm sg13g2_buf_8 slow_driver_buffer_$count [$inst getLocation]
        incr count
      }
    }
  }
  puts "electrical: $count logic outputs over $slew ns of slew and under $slack ns of slack buffered"
}

# Buffer the memories' slow and far signal pins
# Legalization and the repairs left buffers up to 340 um from the memory address pins that they drive: sign-off of
# bfaf8fd found 23 address and BIST address pins at up to 0.99 ns of slew at the slow corner, against the memories'
# 0.6 ns, and two data outputs driving 72 fF over 200 um to their collar registers, against the memories' 64 fF, at
# 0.24 ns of slew. Each memory input that slews more than the given time at the slow corner, or whose driver stands
# more than the given distance away, gets a drive-4 buffer at the pin; each output that slews more than its time, or
# whose loads span more than its distance, a drive-4 buffer beside the pin. The distances catch the nets that the
# design repair has just made, which have no extracted wire yet: in a trial of the slew test alone, the repair's new
# buffer 850 um from three BIST address pins left them at 0.91 ns. The pins lie on the memory's edge that faces the
# logic, so the buffer goes just outside that edge. A later stage that runs it again names its buffers by another prefix.
proc buffer_memory_pins {input_slew input_span output_slew output_span {prefix memory}} {
  set units [$::block getDbUnitsPerMicron]
  set inputs 0
  set outputs 0
  foreach inst [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"
          || [[$iterm getMTerm] getName] in $::electrical_clock_pins || [[$iterm getNet] isSpecial]} {
        continue
      }
      set net [$iterm getNet]
      set slew [get_property [timer_pin $iterm] slew_max]
      set location [memory_pin_location $iterm]
      lassign [pin_centre $iterm] x y
      if {[$iterm isOutputSignal]} {
        set box [$net getTermBBox]
        if {$slew > $output_slew || [$box dx] + [$box dy] > $output_span * $units} {
          buffer_driver $iterm sg13g2_buf_4 ${prefix}_output_buffer_$outputs $location
          incr outputs
        }
        continue
      }
      set distance 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        }
      }
      if {$slew > $input_slew || $distance > $input_span * $units} {
        buffer_load $iterm sg13g2_buf_4 ${prefix}_input_buffer_$inputs $location
        incr inputs
      }
    }
  }
  puts "electrical: $inputs memory inputs and $outputs memory outputs buffered"
}

# Where a memory pin stands, and where its buffer goes: just outside the memory's edge that holds the pin
proc pin_centre {iterm} {
  set pin [$iterm getBBox]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

proc memory_pin_location {iterm} {
  set units [$::block getDbUnitsPerMicron]
  set outline [[$iterm getInst] getBBox]
  lassign [pin_centre $iterm] x y
  if {$y - [$outline yMin] < [$outline yMax] - $y} {
    return [list $x [expr {[$outline yMin] - 4 * $units}]]
  }
  return [list $x [expr {[$outline yMax] + $units}]]
}

# Repeat the long outputs of the scan lockup latches
# The first repair stage puts a drive-4 buffer beside each lockup latch whose output spans more than 150 um. In a trial
# of bfaf8fd's repair stages scan_lockup_0_212's buffer drove 389 fF over 430 um into the next chain's first flop, 0.93
# ns of slew, and shift data reached it 0.36 ns late in capture, where the latch opens on the falling edge. A buffer
# whose output spans more than the given distance becomes drive-8, with a drive-8 repeater half way to its loads.
proc repeat_lockup_outputs {span} {
  set units [$::block getDbUnitsPerMicron]
  set count 0
  foreach inst [$::block getInsts] {
    if {![regexp {^scan_lockup_.*_buffer$} [$inst getName]]} {
      continue
    }
    set x [$inst findITerm X]
    set net [$x getNet]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $span * $units} {
      continue
    }
    replace_cell [$inst getName] sg13g2_buf_8
    lassign [$inst getLocation] x0 y0
    set far [list $x0 $y0]
    set most 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      if {abs($lx - $x0) + abs($ly - $y0) > $most} {
        set most [expr {abs($lx - $x0) + abs($ly - $y0)}]
        set far [list $lx $ly]
      }
    }
    set middle [list [expr {($x0 + [lindex $far 0]) / 2}] [expr {($y0 + [lindex $far 1]) / 2}]]
    buffer_driver $x sg13g2_buf_8 [$inst getName]_repeater $middle
    incr count
  }
  puts "electrical: $count lockup latch outputs repeated"
}
