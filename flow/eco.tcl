# Dongola repair on extracted wires

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] incremental.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
set reports $build/eco
open_extracted $build/route/dongola.odb $reports
report_corners $reports routed

set before [net_pins]

# Upsize the buffers that the earlier repairs sized without their wires
upsize_slow_buffers 0.8

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Rebuild the reset trees
rebuild_reset_trees 32

# Balance the test clock muxes on the routed wires
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] test_clock.tcl]
balance_test_clocks

# Move the scan lockup latches beside the flops that they feed (see flow/lockup.tcl)
# Until 20aaf86 each lockup latch whose output spanned more than 150 um got a drive-4 buffer beside it instead, which
# left the long wire on the side with half a period, and sign-off found two latches short of setup in capture.
source [file join [file dirname [info script]] lockup.tcl]
place_lockup_latches 150 0.5

# Repeat the clock nets out to their far sinks, ahead of the repairs, so that the second repair stage reads their wires
# At the ratio of typical to slow-corner slew read in release 1.1 (0.73), 0.16 ns here is about 117 ps at typical. The
# leaves that the routing below lengthens are repeated again in the second repair.
source [file join [file dirname [info script]] clock_repeat.tcl]
repeat_far_clock_sinks 150 0.16

# Restore the memory clock leads on the routed wires
# The leads set at the clock tree stage fell on the routed wires of release 1.1 to 0.289 ns slow and 0.021 ns fast at
# sample bank 3, short of the memories' input hold. They are set again here, after the clock repeaters, against the
# extracted wires. A chain keeps 0.3 ns of its feeders' setup slack for the later repairs and the 0.1 ns that the
# flow holds, and each delayed feeder's setup is reported.
source [file join [file dirname [info script]] macro_clock.tcl]
report_macro_clock $reports/macro_clock_routed.rpt
set lead_feeders [lead_macros 0.75 0.35 0.4 0 0.3]
report_macro_clock $reports/macro_clock.rpt
report_feeder_setup $lead_feeders $reports/lead_feeders.rpt

# Delay the message outputs
# msg_clk leaves through a pad like its data, and sign-off, one corner at a time, found msg_valid up to 0.25 ns early
# for the receiver's hold at the fast corner. This session holds both corners, where msg_clk_div takes the slow
# latency, so it cannot repair those paths. One delay cell goes in front of each message output pad instead.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match u_pad_msg_data_* [$inst getName]] && [$inst getName] ne "u_pad_msg_valid"} {
    continue
  }
  set pin [$inst findITerm c2p]
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] message_hold_[$inst getName]]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block message_hold_[$inst getName]_c2p]
  $pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $pin connect $delayed
}

# Delay the message unit's inputs from clk
# msg_clk_div reaches its registers about 2 ns after clk, behind the divider, its buffer and the test mux, and this
# session cannot repair hold on it. Sign-off found the output register and the synchronized write pointer 0.74 to
# 1.56 ns short of hold at the slow corner and up to 0.78 ns at the fast one, with about 9 ns of setup slack. Four delay
# cells go in front of each of those inputs.
set delayed_inputs 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_message\.u_output\.(msg_data|write_pointer_msg)\\\[\d+\\\]} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm D]
  set net [$pin getNet]
  lassign [$inst getLocation] x y
  foreach stage {0 1 2 3} {
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] message_input_hold_${delayed_inputs}_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block message_input_hold_${delayed_inputs}_${stage}_x]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    set net $delayed
  }
  $pin disconnect
  $pin connect $net
  incr delayed_inputs
}
puts "eco: $delayed_inputs message unit inputs delayed"

# Repair slew, capacitance, setup and hold
# The resizer leaves constant nets alone, so test_mode is freed while it runs. The moved clock gates had stretched that
# net to slews over 4 ns at their test enables. The margins cover the wires that are routed again afterwards, which
# sign-off found up to 433 fF against the 300 fF limit.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 30
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

# Repair setup that the hold buffers cost
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0 -skip_last_gasp

# Legalize the new cells and route the changes
route_changes $before $reports

write_db $build/eco/dongola.odb

# Report the area
report_design_area
