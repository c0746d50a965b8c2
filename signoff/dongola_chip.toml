# Dongola sign-off settings shared by the base layers and the metal-only change

# Pads by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dongola.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dongola.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dongola.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dongola.sdc"]

# Build folder of the flow, and the bench run whose activity gives power (workload, partial or idle)
[vars]
build = "build"
workload = "workload"

[power]
workload = "test=$workload"

# Board driver on every input, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# Scan inputs against the clk pin: in operation half a period after its edge, like capture
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [4.255, 4.255]

# Test modes: functional ports against the tester's clk at its pin
# Shift: inputs change 10 ns after the edge, outputs are strobed 5 ns before the next one.
[[timing.port]]
name = ["scan_in*", "samp_strobe", "samp_i*", "samp_q*", "msg_ready", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = ["scan_out*", "msg_clk", "msg_data*", "msg_valid", "spi_miso", "irq"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Capture: inputs change half a period after each edge; data outputs are compared once, 15 ns after the last capture
# edge, which the SDC times as a two-cycle path to the second edge after it (2 x 8.51 - 15 = 2.02 ns before that edge),
# and need not hold past the launching edge; msg_clk, which follows clk, at the edge.
[[timing.port]]
name = ["scan_in*", "samp_strobe", "samp_i*", "samp_q*", "msg_ready", "spi_mosi", "spi_cs_n"]
modes = ["capture"]
input_ns = [4.255, 4.255]

[[timing.port]]
name = ["scan_out*", "msg_data*", "msg_valid", "spi_miso", "irq"]
modes = ["capture"]
output_ns = [0.0, 2.02]

[[timing.port]]
name = ["msg_clk"]
modes = ["capture"]
output_ns = [0.0, 0.0]

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The four scan chains are stitched by placement after global placement (flow/scan.tcl), so the synthesized netlist has every scan enable tied low and the scan_out pads tied low. test_mode is held at 0 because in operation it is 0: it only opens the clock gates for scan, selects clk for the test clock muxes and bypasses the reset synchronizers."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_core.u_timebase.u_pps_sync.first_stage"]
reason = "PPS comes from a timing receiver with no clock related to clk. Two flops on clk take it in, and the timebase acts on its rising edge after the second."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_if.request", "u_core.u_sample_if.acknowledge", "u_core.u_spi.request_toggle"]
reason = "Each toggle changes once a transfer and crosses through two flops of the receiving clock, which acts on its change."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_if.held_word"]
reason = "The sample interface holds the word on samp_clk from before it flips the request toggle until the acknowledge returns, and clk loads it only on the change of the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.register_address", "u_core.u_spi.register_wdata", "u_core.u_spi.register_write"]
reason = "The SPI unit holds the address, write data and direction from before it flips its request toggle until the next frame, and the register unit acts on them only on the change of the synchronized toggle."

[[crossing]]
scheme = "other"
from = ["u_core.u_registers.register_rdata"]
reason = "The read word settles on clk within a few core cycles of the synchronized request, about 90 core cycles before the falling spi_sclk edge that loads it into the transmit register, and holds until the next request. The constraints bound the path to one core period."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clkrst.u_sample_stretch.release_n"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous. It and the sample-domain release reach only the reset synchronizers, whose second stage releases the registers of their own clock."

[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.u_core_reset_sync.second_stage"]
modes = ["func", "bist"]
reason = "The SPI unit's request toggle, held words and transmit register reset with the chip reset, which is released on clk. A release inside a frame finds the bit count past 0, so live stays low, the capture and transmit clock gates and the enable of the spi_miso flop stay closed for the rest of the frame, and each released register's next state equals its reset value."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "In test_mode rst_n bypasses the reset synchronizers and reaches every register, so that the tester controls every reset from one pin. The tester changes it only while clk is stopped."

# Lockup latches between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "Each lockup latch (sg13g2_dllrq_1, reset tied high) holds scan data for half a cycle where a chain passes from one clock tree to another, so that the skew between the trees cannot break shift."

# Output pads at the board load
[[timing.macro_pin]]
name = ["u_pad_msg_clk/pad", "u_pad_msg_data_*/pad", "u_pad_msg_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "The 16 mA output pads drive the 10 pF board load that the specification sets. Their Liberty limits (1.2 ns and 2.1 pF at the slow corner) lie below that load, while their delay tables reach 10 to 30 pF."
