# Dongola last repair on extracted wires

# The second repair puts in about a thousand hold buffers and buffers hundreds of memory pins, and then routes them,
# so its result again differs from what it repaired against. Sign-off of 20aaf86 found setup 0.023 ns short at the slow
# corner in func (3 endpoints) and hold 0.056 ns short at the fast corner (2 endpoints) on its database. This stage
# reads that database's extracted wires and repairs only what is left, so that few nets are routed again.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] incremental.tcl]
set reports $build/eco_final
open_extracted $build/eco_electrical/dongola.odb $reports
report_corners $reports electrical

set before [net_pins]
set placed [placed_cells]

# Strengthen weak buffers in front of memory inputs
# Sign-off of a186e8a found u_survivor3's A_BIST_MEN at 0.625 ns of slew against 0.595 ns, behind a drive-1 buffer
# 380 um away, and 11 more memory inputs above 0.45 ns behind drive-1 buffers. Such buffers become drive-4; on that
# pass's database this brought every one of those pins under 0.2 ns, with at least 0.6 ns of hold left.
source [file join [file dirname [info script]] electrical.tcl]
set weak {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]
        || [[$iterm getMTerm] getName] in $electrical_clock_pins} {
      continue
    }
    if {[get_property [timer_pin $iterm] slew_max] <= 0.45} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        lappend weak [[$driver getInst] getName]
      }
    }
  }
}
foreach name [lsort -unique $weak] {
  replace_cell $name sg13g2_buf_4
}
puts "eco: [llength [lsort -unique $weak]] buffers in front of slow memory inputs made drive-4"

# Buffer the memory inputs that are still slow
# In a run of 5692a02 sign-off found lane 3's bin memory B_MEN at 0.651 ns of slew against 0.595 ns, driven by a
# drive-1 NOR gate. The second repair had buffered B_WEN, which shared the net, and the timer then read B_MEN alone
# below its threshold on the net's old wires; this stage's own report showed it at 0.65 ns. Each memory input still
# over 0.45 ns after the upsizing above gets a drive-4 buffer beside the pin.
set buffered 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]
        || [[$iterm getMTerm] getName] in $electrical_clock_pins} {
      continue
    }
    if {[get_property [timer_pin $iterm] slew_max] > 0.45} {
      buffer_load $iterm sg13g2_buf_4 memory_last_input_buffer_$buffered [memory_pin_location $iterm]
      incr buffered
    }
  }
}
puts "eco: $buffered memory inputs still over 0.45 ns of slew buffered"

# Guard a long memory data net with a diode
# The stricter antenna deck of the ASIC closing notes (diodes joined only from a higher metal do not count) found the
# net into u_lane0's bin collar register rdata[2] at a cumulative metal ratio of 200.2 against 200, on the ninth pass's
# GDS. It runs 280 um from a repeater to the register's D pin with no diode. A diode beside the register joins the net
# on the lower metals when the net is routed again below.
set register [$block findInst {u_core.u_detector.u_lane0.u_bins.u_collar.rdata\[2\]$_DFF_PN0_}]
if {$register eq "NULL"} {
  error "eco: no register u_lane0.u_bins.u_collar.rdata\[2\]"
}
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] rdata_guard_diode]
$diode setLocation {*}[$register getLocation]
$diode setPlacementStatus PLACED
[$diode findITerm A] connect [[$register findITerm D] getNet]
puts "eco: diode on [[[$register findITerm D] getNet] getName] beside [$register getName]"

# Upsize the drivers of nets near their capacitance limit
# Sign-off of a trial of 75ae3a3 found three bin collar registers of lane 1 driving up to 314 fF against their 300 fF
# limit at the slow corner, each over about 400 um of wire to a repeater placed by the second repair. Every other
# signal net whose load passes 80% of its driver's limit in the slow Liberty gets the driver's next drive strength, as
# held nets do in the second repair (see flow/incremental.tcl).
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [clock_net $net]} {
    continue
  }
  set logic 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $capacitance_limits [[[$iterm getInst] getMaster] getName]]} {
      set logic 0
    }
  }
  if {$logic} {
    strong_enough $net
    incr checked
  }
}
puts "eco: $checked logic nets checked against 80% of their capacitance limit, $upsized_held_drivers drivers upsized"

# Move far dummy loads off slow clock nets
# The tree builder's dummy loads stand where it clustered a leaf's sinks, often 100 to 500 um from the leaf's buffer.
# In a trial of 75ae3a3 clkload560 stood 374 um from its buffer, and its wire put frame_cycle[0]'s clock at 160 ps of
# slew at typical against 150 ps. Moving every dummy load over 50 um away (180 of them) beside its driver in a trial of
# 28dea59 took that much wire off the sample buffer's branches that bank 3 missed setup by 0.19 ns and the sample
# capture registers missed port skew in capture. Only a dummy load on a clock net with a sink over 0.19 ns of slew at
# the slow corner, the second repair's threshold, moves beside its driver. The dummy load's own far pin is not counted, since sign-off judges the slew at clock pins.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slowest 0.0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] in $electrical_clock_pins} {
      set slowest [expr {max($slowest, [get_property [timer_pin $iterm] slew_max])}]
    }
  }
  if {$driver ne "" && $slowest > 0.19} {
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] moved beside [$driver getName], its net's slowest sink at [format %.3f $slowest] ns"
    incr moved
  }
}
puts "eco: $moved dummy loads moved beside their clock drivers"

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Slew and capacitance are left to the second repair
# In the run of 46d1649 sign-off found a memory data input at 0.70 ns of slew against 0.60 ns and a logic output
# driving 330 fF against 300 fF after the second repair's routing, both also in this stage's own report. A trial of
# this stage with the second repair's design repair and memory pin buffering in front of its timing repair, on that
# run's database, ended its setup repair at -8.65 ns (u_spi.bit_count's reset pin) with 212 hold misses, so this stage
# stays with timing repair; the cause was not read.

# Repair setup, then hold in operation and with test_mode high (see flow/eco_electrical.tcl)
# In the run of 46d1649 this repair left setup at 0.000 ns in the session's view at a margin of 0.03 ns, and sign-off
# read -0.059 ns on the same endpoints (the sample buffer into detector lane 3), so the margin was set to 0.1 ns. At that
# margin, in the run of 968cffb, the repair stopped with RSZ-0074 (no tree from the global routes for a mixer net)
# while it tried to buffer, after every buffering of the mixer's outputs had failed (RSZ-0075) as in the run of
# 46d1649, where sizing and pin swaps alone met the 0.03 ns margin. It sizes and swaps pins only. On the first
# database of the release 1.1 tree the resizer crashed while it tried to take a buffer out (UnbufferMove, in
# stitchTrees), so buffer removal is off too.
# In trials of 75ae3a3 and 28dea59 the final timing check, on the wires routed after this repair, read lane 2's weight_i[4] at
# 0.05 ns and 0.0996 ns against its 0.1 ns margin, so this repair aims at 0.15 ns.
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal

# Repair register paths with test_mode high
# With test_mode high the message registers run on clk, which the repair above times on msg_clk. Sign-off of trial 4
# of c15a698 found capture setup 0.088 ns short from u_message.u_output.read_pointer[0] into msg_data[5], through the
# slot multiplexer. The ports keep their budgets of operation in this session, which do not hold against clk (a first
# try repaired spi_miso at -36.7 ns and resized 225 cells), so they are left out of this repair and put back after it.
set_case_analysis 1 [get_ports test_mode]
set_false_path -setup -from [all_inputs -no_clocks]
set_false_path -setup -to [all_outputs]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
unset_path_exceptions -setup -from [all_inputs -no_clocks]
unset_path_exceptions -setup -to [all_outputs]
set_case_analysis 0 [get_ports test_mode]

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
set_case_analysis 0 [get_ports test_mode]

# Legalize the new cells and route the changes
route_changes $before $reports $placed

write_db $build/eco_final/dongola.odb
report_design_area
