# Dongola timing on the last repair's wires

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] incremental.tcl]
set database $build/eco_final/dongola.odb
set reports $build/final_timing
if {[info exists ::env(FINAL_TIMING_DB)]} {
  set database $::env(FINAL_TIMING_DB)
  set reports $::env(FINAL_TIMING_DIR)
}
open_extracted $database $reports
report_corners $reports final

# Check register setup margin
# A change of machine moved the worst endpoint by about 0.04 ns, so the flow keeps 0.1 ns of setup slack at the slow
# corner on its own extraction. Latch endpoints are left out, because a latch that borrows time reads 0 ns by design.
set margin 0.1
set file $reports/setup_margin.rpt
sta::redirect_file_begin $file
report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format end
sta::redirect_file_end
set short {}
set latches 0
set handle [open $file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) \((\S+)\) +\S+ +\S+ +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin cell slack]} {
    if {[string match sg13g2_dl* $cell]} {
      incr latches
    } else {
      lappend short $pin $slack
    }
  } elseif {[string trim $line] ne "" && ![regexp {^(max_delay/setup group|Endpoint|-+$| +Required)} $line]} {
    error "final: unparsed line in $file: $line"
  }
}
close $handle
puts "final: $latches latch endpoints under $margin ns left out"
if {[llength $short]} {
  error "final: [expr {[llength $short] / 2}] register endpoints under the $margin ns setup margin: $short"
}
puts [format "final: every register endpoint has at least %.1f ns of setup slack at the slow corner" $margin]
