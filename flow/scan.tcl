# Dongola scan chains

source [file join [file dirname [info script]] setup.tcl]
read_db $build/place/dongola.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

# Find the core side of a pad
proc pad_net {port pin} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [list $pad [$pad findITerm $pin]]
    }
  }
  error "scan: no pad on $port"
}

# Name the clock tree of a register
# The walk goes from the clock pin towards the root, through the test side of each clock mux. Cells are kept from the
# root down to the first clock gate, so that registers under one root gate share a tree. An inverter in the walk is kept
# too, and its input is the clock that a lockup latch after such a register must take.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  set cells {}
  set upright_net ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set net [[$cell findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_inv* $master]} {
      set net [[$cell findITerm A] getNet]
      set upright_net $net
      lappend cells [$cell getName]
      continue
    }
    lappend cells [$cell getName]
    switch -glob $master {
      sg13g2_slgcp* {
        set net [[$cell findITerm CLK] getNet]
      }
      sg13g2_mux2* {
        set net [[$cell findITerm A1] getNet]
      }
      default {
        break
      }
    }
  }
  set root_down [lreverse $cells]
  for {set index 0} {$index < [llength $root_down]} {incr index} {
    set cell [$::block findInst [lindex $root_down $index]]
    if {[string match sg13g2_slgcp* [[$cell getMaster] getName]]} {
      set root_down [lrange $root_down 0 $index]
      break
    }
  }
  set inverted [expr {$upright_net ne ""}]
  if {!$inverted} {
    set upright_net [[$inst findITerm CLK] getNet]
  }
  set muxed 0
  foreach name $cells {
    if {[string match sg13g2_mux2* [[[$::block findInst $name] getMaster] getName]]} {
      set muxed 1
    }
  }
  return [list [join $root_down " "] $inverted $upright_net $muxed]
}

# Sort along a serpentine of 60 um strips
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set strip [expr {$y / [ord::microns_to_dbu 60.0]}]
  if {$strip % 2} {
    set x [expr {-$x}]
  }
  return [list $strip $x]
}

proc serpentine_compare {first second} {
  lassign $first strip_a x_a
  lassign $second strip_b x_b
  if {$strip_a != $strip_b} {
    return [expr {$strip_a < $strip_b ? -1 : 1}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

# Group scan flops by clock tree
# Spare flops stay out of the chains, since their clocks are tied low.
set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan: skipped $spares spare cells"
array set tree_flops {}
array set tree_inverted {}
array set tree_muxed {}
array set latch_clock {}
foreach inst $flops {
  lassign [clock_tree $inst] tree inverted upright_net muxed
  lappend tree_flops($tree) $inst
  set tree_inverted($tree) $inverted
  set tree_muxed($tree) $muxed
  set latch_clock([$inst getName]) $upright_net
}
puts "scan: [llength $flops] scan flops on [array size tree_flops] clock trees"

# Order trees and flops by place
# A tree behind an inverter goes first, so that it follows the first flop of chain 0 behind a lockup latch. Placed
# straight after a rising-edge register it would take that register's data in the same cycle and the chain would
# lose a bit.
set tree_order {}
foreach tree [array names tree_flops] {
  set xs 0
  set ys 0
  foreach inst $tree_flops($tree) {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  set count [llength $tree_flops($tree)]
  set centre_y [expr {$ys / $count}]
  set centre_x [expr {$xs / $count}]
  set strip [expr {$centre_y / [ord::microns_to_dbu 200.0]}]
  set key [expr {$strip % 2 ? -$centre_x : $centre_x}]
  lappend tree_order [list [expr {!$tree_inverted($tree)}] $strip $key $tree]
}
set tree_order [lsort -integer -index 2 $tree_order]
set tree_order [lsort -integer -index 1 $tree_order]
set tree_order [lsort -integer -index 0 $tree_order]
set ordered {}
foreach entry $tree_order {
  set tree [lindex $entry 3]
  set keyed {}
  foreach inst $tree_flops($tree) {
    lappend keyed [list [serpentine_key $inst] $inst]
  }
  foreach pair [lsort -command serpentine_compare -index 0 $keyed] {
    lappend ordered [list [lindex $pair 1] $tree]
  }
}

# Keep each synchronizer's stages together, first stage first
# A first stage must feed its second stage alone. Ordered by place, the second stage can come first, and the first
# stage then feeds the next flop of the chain or a lockup latch as well. The chain now runs from each first stage
# straight into its own second stage, whose data input it drives anyway.
set first_stages {}
foreach entry $ordered {
  if {[string match *first_stage* [[lindex $entry 0] getName]]} {
    lappend first_stages [[lindex $entry 0] getName]
  }
}
foreach first_name $first_stages {
  set names [lmap entry $ordered {[lindex $entry 0] getName}]
  set first_index [lsearch -exact $names $first_name]
  set second_index [lsearch -exact $names [string map {first_stage second_stage} $first_name]]
  if {$second_index < 0} {
    set second_index [lsearch -exact $names [string map {first_stage q} $first_name]]
  }
  if {$second_index < 0 || [lindex $ordered $second_index 1] ne [lindex $ordered $first_index 1]} {
    continue
  }
  set second [lindex $ordered $second_index]
  set ordered [lreplace $ordered $second_index $second_index]
  if {$second_index < $first_index} {
    incr first_index -1
  }
  set ordered [linsert $ordered [expr {$first_index + 1}] $second]
}

# Split into balanced chains
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set chain_flops($chain) [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # Start and end each chain on the clk tree itself
  # In func the sample, SPI and message registers run on their own clocks, so a scan port on one of them would be
  # timed across a clock crossing. The chain end must not be a synchronizer's first stage either, since the scan_out
  # pad would be a second load outside the synchronizer. A suitable flop is moved to each end.
  set chain_list $chain_flops($chain)
  for {set index 0} {$index < [llength $chain_list]} {incr index} {
    lassign [lindex $chain_list $index] inst tree
    if {!$tree_muxed($tree) && ![regexp {_stage|_sync\.q} [$inst getName]]} {
      set chain_list [linsert [lreplace $chain_list $index $index] 0 [lindex $chain_list $index]]
      break
    }
  }
  for {set index [expr {[llength $chain_list] - 1}]} {$index > 0} {incr index -1} {
    lassign [lindex $chain_list $index] inst tree
    if {!$tree_muxed($tree) && ![regexp {_stage|_sync\.q} [$inst getName]]} {
      set chain_list [linsert [lreplace $chain_list $index $index] end [lindex $chain_list $index]]
      break
    }
  }
  lassign [lindex $chain_list 0] first first_tree
  lassign [lindex $chain_list end] last last_tree
  if {$tree_muxed($first_tree) || $tree_muxed($last_tree) || [string match *first_stage* [$last getName]]} {
    error "scan: chain $chain has no clk flop to start or end on"
  }
  set chain_flops($chain) $chain_list
}

# Disconnect a pin from its tie cell
# Every scan enable and the scan_out pads were tied low in synthesis. A tie cell left with no load is removed.
proc untie {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set tie [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Connect scan enables
lassign [pad_net scan_en p2c] - scan_en_iterm
set scan_en_net [$scan_en_iterm getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en_core]
  $scan_en_iterm connect $scan_en_net
}
foreach inst $flops {
  set enable [$inst findITerm SCE]
  untie $enable
  $enable connect $scan_en_net
}

# Insert a lockup latch between two registers
proc lockup_latch {name data_net clock_net launch capture} {
  set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
  lassign [$launch getLocation] x1 y1
  lassign [$capture getLocation] x2 y2
  foreach cell [list $latch $tie] {
    $cell setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $cell setPlacementStatus PLACED
  }
  set high_net [odb::dbNet_create $::block ${name}_reset_b]
  [$tie findITerm L_HI] connect $high_net
  [$latch findITerm RESET_B] connect $high_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set out_net [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $out_net
  return $out_net
}

# Stitch each chain
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [pad_net "scan_in\[$chain\]" p2c] - in_iterm
  set data_net [$in_iterm getNet]
  if {$data_net eq "NULL"} {
    set data_net [odb::dbNet_create $block scan_in_core_$chain]
    $in_iterm connect $data_net
  }
  set previous ""
  set previous_tree ""
  set index 0
  foreach entry $chain_flops($chain) {
    lassign $entry inst tree
    if {$previous ne "" && $tree ne $previous_tree} {
      set data_net [lockup_latch scan_lockup_${chain}_$index $data_net $latch_clock([$previous getName]) $previous $inst]
      incr latches
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $data_net
    set q [$inst findITerm Q]
    set data_net [$q getNet]
    if {$data_net eq "NULL"} {
      set data_net [odb::dbNet_create $block scan_chain${chain}_$index]
      $q connect $data_net
    }
    set previous $inst
    set previous_tree $tree
    incr index
  }
  lassign [pad_net "scan_out\[$chain\]" c2p] - out_iterm
  untie $out_iterm
  $out_iterm connect $data_net
  puts "scan: chain $chain holds $index flops, from [[lindex $chain_flops($chain) 0 0] getName] to [[lindex $chain_flops($chain) end 0] getName]"
}
puts "scan: $latches lockup latches"

# Buffer the scan enable and chain nets
# Where a chain passes between clock trees it can jump a millimetre or more, and sign-off of 26d8883 found a lockup
# latch in the middle of such a jump driving 470 fF of routed wire, against 300 fF, with 3 ns of slew at the next scan
# input. The placement estimate put that wire under the limits, so every net longer than 400 um gets buffers here.
unset_case_analysis [get_ports {test_mode scan_en}]
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
repair_design -max_wire_length 400

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Report timing in func
set reports $build/scan
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_worst_slack -max > $reports/setup.rpt
report_tns >> $reports/setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/setup.rpt
report_design_area
puts "scan: [exec head -2 $reports/setup.rpt | tr \\n { }]"

write_db $build/scan/stitched.odb
