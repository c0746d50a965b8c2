# Dongola second repair on extracted wires

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] incremental.tcl]
set reports $build/eco_electrical

# Read the wires of the first repair
# The first repair sees no wire on the nets that it creates, so its hold and fanout buffers drove the macros' BIST
# inputs at up to 1.9 ns against the 1.0 ns limit. This session reads every net as extracted.
open_extracted $build/eco/dongola.odb $reports
report_corners $reports repaired

set before [net_pins]
set placed [placed_cells]

# Upsize the buffers that the first repair sized without their wires
upsize_slow_buffers 0.8

# Buffer the slow logic outputs and memory pins that the resizer leaves alone
source [file join [file dirname [info script]] electrical.tcl]
buffer_slow_drivers 0.6 0.5
repeat_lockup_outputs 300

# Repeat the clock nets that the first repair's routing lengthened
# The first repair repeats clock nets on the wires of the routing stage, and its own routing can then detour a leaf. In
# release 1.1 it took the four-register leaf of u_decoder.u_sync.entries[892] from 0.056 to 0.181 pF, and its slew at
# the slow corner from 0.075 to 0.203 ns, which sign-off read as 148.5 ps at typical. That pin's ratio of 0.73 puts
# 140 ps at typical at 0.19 ns here. Nets with a sink over that slew get repeaters again, in groups that span at most
# 100 um, so that no leaf is left as long as that one.
source [file join [file dirname [info script]] clock_repeat.tcl]
repeat_far_clock_sinks 100 0.19 0

# Balance the test clock muxes again
# The first repair stage balanced them before it added the clock repeaters, whose wires this session reads.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] test_clock.tcl]
balance_test_clocks

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Strengthen the ends of the clock delay chains
# The clock balance ends each delay chain with a drive-2 buffer. Sign-off of de70829 found those that drive three to
# seven registers of a leaf at up to 213 ps of slew at typical, against 150 ps, so they become drive-4 buffers. Sign-off
# of 26d8883 found a memory's clock pin alone at up to 212 ps behind a drive-2 buffer, so those become drive-4 too. The
# memory lead chains are left alone: they already end in a drive-4 buffer where they clock three feeders or more, and
# upsizing them here took back part of the lead that the first repair had just set.
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_2" || ![regexp {^clock_delay_} [$inst getName]]} {
    continue
  }
  set clock_pins 0
  set memory_pins 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE}} {
      incr clock_pins
    } elseif {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      incr memory_pins
    }
  }
  if {$clock_pins >= 3 || $memory_pins > 0} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr upsized
  }
}
puts "eco: $upsized clock delay chains end in a drive-4 buffer"

# Delay the message unit's output register inputs once more
# The first repair stage puts four delay cells in front of them, and the message clock stays out of hold repair (see
# flow/incremental.tcl). Sign-off of 9ce961e found msg_data[4]'s register still 0.049 ns short of hold at the fast
# corner, with about 9 ns of setup to spare, so each of those inputs takes one more delay cell.
set delayed_inputs 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_message\.u_output\.msg_data\\\[\d+\\\]} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm D]
  set net [$pin getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] message_input_hold_more_$delayed_inputs]
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block message_input_hold_more_${delayed_inputs}_x]
  $pin disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $pin connect $delayed
  incr delayed_inputs
}
puts "eco: $delayed_inputs message output register inputs delayed once more"

# Delay msg_ready's path into msg_valid's register
# In capture msg_ready is timed against clk, half a period after its edge, but hold repair leaves msg_ready out (see
# flow/incremental.tcl). Sign-off of a trial of bfaf8fd found msg_valid's register 0.36 ns short of hold there at the
# slow corner, behind the clock delay that the first repair stage gave it, with 4.3 ns of setup to spare in capture
# and 8.4 ns in operation (read on that trial's database). Its data input takes one delay cell.
set valid [$block findInst {u_core.u_message.u_output.msg_valid$_DFFE_PN0P_}]
if {$valid eq "NULL"} {
  error "eco: no msg_valid register"
}
set pin [$valid findITerm D]
set net [$pin getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] message_valid_hold]
$delay setLocation {*}[$valid getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block message_valid_hold_x]
$pin disconnect
[$delay findITerm A] connect $net
[$delay findITerm X] connect $delayed
$pin connect $delayed

# Repair slew and capacitance, then the setup and hold that this costs
# Hold is repaired with test_mode high too, since the balance above moves the test clocks. A trial on the third
# pass's routed database left hold 0.021 ns short at typical after a margin of 0.03 ns here, so the margin is 0.05 ns.
unset_case_analysis [get_ports test_mode]
set held [hold_diode_fanout_nets 8]
repair_design -slew_margin 20 -cap_margin 20
release_nets $held
buffer_memory_pins 0.45 200 0.17 250
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0 -skip_last_gasp

# Repair the hold that the last setup repair cost
# Sign-off of a trial of bfaf8fd found four registers of the sample buffer's frame pointer up to 0.027 ns short of
# hold at the fast corner after the setup repair above had resized and swapped pins on their paths. With a final hold
# repair at a margin of 0.05 ns, a second trial still found 0.009 ns missing there, behind 0.78 ns of clock skew
# between the two registers, so this last repair keeps 0.1 ns. At that margin a third trial found 985 endpoints, and
# the repair stopped at 1% of the cells in buffers (RSZ-0060), so it may use 3%.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 3

# Legalize the new cells and route the changes
route_changes $before $reports $placed

write_db $build/eco_electrical/dongola.odb
report_design_area
