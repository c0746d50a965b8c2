# Dongola constraints

# Select mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func bist shift capture}} {
  error "dongola.sdc: unknown mode '$mode'"
}
set test_modes [expr {$mode in {shift capture}}]

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
  create_clock -name clk -period 8.51 [get_ports clk]
  set_clock_uncertainty -setup 0.2553 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Sample and SPI clocks
if {$mode ne "shift"} {
  create_clock -name samp_clk -period 32.55 [get_ports samp_clk]
  set_clock_uncertainty -setup 0.9766 [get_clocks samp_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks samp_clk]

  create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
  set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
  set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
}

# Message clocks
if {!$test_modes} {
  set msg_clock_pin [get_pins u_core.u_clkrst.u_msg_clock_buffer.u_cell/X]

  # The divided clock is defined on the buffer after the divider register, because the tree builder fails on a clock defined on a register output.
  create_generated_clock -name msg_clk_div -source [get_ports clk] -divide_by 4 $msg_clock_pin

  create_generated_clock -name msg_clk -source $msg_clock_pin -master_clock msg_clk_div -divide_by 1 [get_ports msg_clk]

  set_clock_uncertainty -setup 1.0212 [get_clocks {msg_clk_div msg_clk}]
  set_clock_uncertainty -hold 0.05 [get_clocks {msg_clk_div msg_clk}]
}

# Mode pins

# Test mode puts the sample, SPI and message registers on clk, opens every clock gate and takes resets straight from rst_n.
set_case_analysis $test_modes [get_ports test_mode]

# Scan enable selects the shift path of every scan flop. It is high in shift and low in operation. In capture it is left free and bounded below, so that its net to every scan flop is timed.
if {$mode ne "capture"} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# The BIST enable gets no case analysis, so func and bist both time the functional and the BIST paths into the memories.
# Holding it would mean naming an inner register pin, which synthesis and repair may rename.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

if {!$test_modes} {
  # Sample port

  # The sample and SPI ports are timed against their clocks at the pads, as the board sees them, so their budgets take no tree latency.
  set sample_inputs [get_ports {samp_strobe samp_i[*] samp_q[*]}]
  set_input_delay -clock samp_clk -max 13.0 $sample_inputs
  set_input_delay -clock samp_clk -min 0.0 $sample_inputs

  # Message port
  set message_outputs [get_ports {msg_data[*] msg_valid}]
  set_output_delay -clock msg_clk -max 15.0 $message_outputs
  set_output_delay -clock msg_clk -min 0.0 $message_outputs
  set_input_delay -clock msg_clk -max 15.0 [get_ports msg_ready]
  set_input_delay -clock msg_clk -min 0.0 [get_ports msg_ready]

  # SPI port
  set spi_inputs [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
  set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
  set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

  # Interrupt and scan outputs in operation

  # The host reads irq without a clock of its own (it then starts an SPI frame), and in operation each scan_out shows the last flop of its chain, which nothing outside reads. Both are bounded to one core period from their register's clock pin to the pad, and have no hold check.
  set async_outputs [get_ports {irq scan_out[*]}]
  set_max_delay 8.51 -ignore_clock_latency -to $async_outputs
  set_false_path -hold -to $async_outputs

  # Scan inputs

  # In operation scan_en is 0, so each scan_in reaches only the unselected input of its first scan flop and carries nothing that the chip uses. Like PPS and the reset, it is bounded to one core period up to that flop and has no hold check; the tester's budgets for it hold in shift and capture.
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]

  # Asynchronous inputs

  # PPS and the reset are bounded to one core period up to their first synchronizer stage, and have no hold check because they are asynchronous.
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports {pps rst_n}]
  set_false_path -hold -from [get_ports {pps rst_n}]

  # Sample crossing

  # The held sample and its toggle are read only after the flag has passed two core flops, so a bound of one core period keeps the word settled, and hold does not apply.
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks samp_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks samp_clk] -to [get_clocks clk]

  # The acknowledge toggle goes back through a synchronizer on samp_clk, so it is bounded like the forward crossing and has no hold check.
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks samp_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks samp_clk]

  # The SPI and sample clocks meet only where a scan chain passes from an SPI register through a lockup latch into the sample interface. A scan input carries data only with scan_en high in test_mode, where both trees run on clk, and the test modes time that path. In operation it is bounded like the crossings and has no hold check. Before the chains are stitched there is no such path, and no bound.
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs] > 0} {
    # Bound the scan path from the SPI tree into the sample tree, with no hold check
    set_max_delay 8.51 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks samp_clk]
    set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks samp_clk]
  }

  # SPI crossing

  # Received words cross into clk as held data behind a synchronized toggle, so they are bounded to one core period and have no hold check.
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

  # A read word settles on clk about 90 core cycles before the spi_sclk edge that loads it, and holds until the next request, so it is bounded like the received words and has no hold check.
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
} else {
  # Test ports

  # In shift and capture the sample, SPI and message registers run on clk, so every functional port is timed against the tester's clk at its pin.
  # The tester changes inputs at a fixed time after the clk edge at the pin: 10 ns into the 40 ns shift cycle, and half a period into the capture cycle, which lies after the insertion delay of the tree at every corner.
  # In shift it strobes outputs 5 ns before the next edge, which leaves spi_miso, launched on the falling edge, its pad delay. In capture it compares the outputs once, 15 ns after the last capture edge and before the first shift edge, which comes no sooner than 40 ns after it; outputs launched by an earlier capture edge are not compared. The value that the last shift edge launched is compared in shift, before the capture edge, so a capture output has no later strobe to keep its old value for. spi_miso changes on the falling edge, so in capture its strobe comes 15 ns after the last falling edge.
  # A strobe one period after each edge does not fit: sign-off of 9ce961e put scan_out[0] 12.48 ns after the clk pin's edge at the slow corner and the earliest output 3.70 ns after it at the fast one, 8.78 ns apart, since the 16 mA pads alone take 4.3 to 5.4 ns into the board load.
  # msg_clk is clk itself in test_mode, passed through the clk input pad, the test mux and its 16 mA output pad. Sign-off of 26d8883 put its edge 2.9 ns after the clk pin at the fast corner and 12.5 ns at the slow one, a spread wider than the 8.51 ns capture cycle, so no strobe time fits it at every corner. In capture it is bounded to two core periods from the clk pin, so that a broken or detoured path still shows, and the tester compares it in shift only, where it is strobed like the data outputs.
  set period [get_property [get_clocks clk] period]
  set test_inputs [get_ports {scan_in[*] samp_strobe samp_i[*] samp_q[*] msg_ready spi_mosi spi_cs_n}]
  set test_outputs [get_ports {scan_out[*] msg_data[*] msg_valid spi_miso irq}]
  if {$mode eq "shift"} {
    set_input_delay -clock clk -max 10.0 $test_inputs
    set_input_delay -clock clk -min 10.0 $test_inputs
    set_output_delay -clock clk -max 5.0 [get_ports msg_clk]
    set_output_delay -clock clk -min 0.0 [get_ports msg_clk]
    set_output_delay -clock clk -max 5.0 $test_outputs
    set_output_delay -clock clk -min 0.0 $test_outputs
  } else {
    set_input_delay -clock clk -max [expr {0.5 * $period}] $test_inputs
    set_input_delay -clock clk -min [expr {0.5 * $period}] $test_inputs
    set_output_delay -clock clk -max 0.0 [get_ports msg_clk]
    set_output_delay -clock clk -min 0.0 [get_ports msg_clk]
    set_max_delay [expr {2.0 * $period}] -to [get_ports msg_clk]
    # The strobe 15 ns after the last capture edge lies 2.02 ns before the second edge after it, so the outputs are timed to that edge.
    set data_outputs [get_ports {scan_out[*] msg_data[*] msg_valid spi_miso irq}]
    set rising_outputs [get_ports {scan_out[*] msg_data[*] msg_valid irq}]
    set_output_delay -clock clk -max [expr {2.0 * $period - 15.0}] $rising_outputs
    set_output_delay -clock clk -min 0.0 $rising_outputs
    set_output_delay -clock clk -clock_fall -max [expr {2.0 * $period - 15.0}] [get_ports spi_miso]
    set_output_delay -clock clk -clock_fall -min 0.0 [get_ports spi_miso]
    # Proof of the two-cycle path: the tester program compares the data outputs only after the last capture edge of a pattern, and the next edge after that one is the first shift edge, no sooner than 40 ns later (see the scan test timing in the interface description). An output launched by an earlier capture edge is not compared, so no output is read one period after its launch; one launched by the last edge stays until that shift edge, so it is read once, 15 ns after its launch. The hold check stays at the launching edge.
    set_multicycle_path -setup 2 -to $data_outputs
    set_multicycle_path -hold 1 -to $data_outputs

    # The tester changes scan_en at least one capture period after the last shift edge and before the first capture edge, and again at least one period after the last capture edge, all at the clk pin. It is bounded to one capture period from its pin to every scan flop, so it has settled before the first capture edge reaches any of them. The latest clock arrival at a scan flop is shorter than a capture period, so a rise one period after the last capture edge comes after that edge's hold at every flop, and it has no hold check.
    set_max_delay $period -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  }

  # Reset and PPS stay asynchronous in the test modes. The tester holds rst_n high through shift and capture, and in test_mode it reaches every register straight, so it is bounded to one core period and has no hold check.
  set_max_delay 8.51 -ignore_clock_latency -from [get_ports {pps rst_n}]
  set_false_path -hold -from [get_ports {pps rst_n}]
}
