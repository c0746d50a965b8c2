# Dongola timing of the metal-only change

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] incremental.tcl]
set reports $::env(METAL_TIMING_DIR)
set handle [open $build/metal/patch/touched.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

# Open the database
# Before routing the patched database is timed on placement estimates, since the changed nets have no wire yet. The
# routed database is timed on the flow's own extraction.
if {$::env(METAL_TIMING_STAGE) eq "patch"} {
  read_db $build/metal/patch/dongola.odb
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  estimate_parasitics -placement
} else {
  open_extracted $build/metal/splice/dongola.odb $reports
}
set block [ord::get_db_block]

# Name the touched nets that still have loads
set nets {}
foreach line $touched {
  set kind [string range $line 0 [expr {[string first " " $line] - 1}]]
  set name [string range $line [expr {[string first " " $line] + 1}] end]
  if {$kind ne "empty"} {
    lappend nets $name
  }
}
puts "metal_timing: [llength $nets] touched nets"

# Find the worst path of each kind through a net, or from and to the registers that a clock net reaches
proc worst {net corner delay} {
  set odb_net [$::block findNet $net]
  set searches {}
  if {[$odb_net getSigType] eq "CLOCK"} {
    set cells {}
    foreach iterm [$odb_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend cells [get_cells [[$iterm getInst] getName]]
      }
    }
    lappend searches [list -from $cells] [list -to $cells]
  } else {
    lappend searches [list -through [get_nets $net]]
  }

  # Read each slack before the next search, which frees the paths of the last one
  set slack ""
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -path_delay $delay -corner $corner] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  return $slack
}

# Report every touched net at both corners
set table [open $reports/new_paths.rpt w]
puts $table [format "%-62s %-6s %10s %10s" net corner setup hold]
set worst_setup 1e9
set worst_hold 1e9
foreach net $nets {
  foreach corner {slow fast} {
    set setup [worst $net $corner max]
    set hold [worst $net $corner min]
    puts $table [format "%-62s %-6s %10s %10s" $net $corner \
      [expr {$setup eq "" ? "none" : [format %.3f $setup]}] [expr {$hold eq "" ? "none" : [format %.3f $hold]}]]
    if {$setup ne "" && $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$hold ne "" && $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
}
close $table
puts [format "metal_timing: worst setup %.3f ns, worst hold %.3f ns over the touched nets" $worst_setup $worst_hold]

# Print the new nets' paths in full
set file $reports/new_paths_full.rpt
foreach net {u_core.u_registers.counter_clear_n u_core.u_registers.read_clears u_core.u_registers.control_selected
  u_core.u_registers.read_data_2} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -through [get_nets $net] -path_delay $delay -corner $corner -format full_clock_expanded \
        -digits 3 >> $file
    }
  }
}
if {$worst_setup < 0 || $worst_hold < 0} {
  error "metal_timing: a touched net has a failing path"
}
puts "metal_timing: PASS"
