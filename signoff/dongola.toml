include = ["signoff/dongola.limits.toml", "signoff/dongola_chip.toml"]
design = "design.json"
patience = 4

[files]
synth = "$build/synth/dongola.v"
odb = "$build/final/dongola.odb"
gds = "$build/final/dongola.gds"

# Test of READ_CLEARS
[[extra_bench]]
top = "dongola_read_clears_tb"
files = ["tests/chip/dongola_read_clears_tb.sv"]
plusargs = ["+test=strobe_drops", "+test=dwell_drops"]

# Message port pins in a datapath reset, in each phase of msg_clk and at the end of BIST
[[extra_bench]]
top = "dongola_message_reset_tb"
files = ["tests/chip/dongola_message_reset_tb.sv"]
plusargs = ["+test=phase0", "+test=phase1", "+test=phase2", "+test=phase3", "+test=bist"]

# Datapath reset during BIST
[[extra_bench]]
top = "dongola_bist_reset_tb"
files = ["tests/chip/dongola_bist_reset_tb.sv"]
plusargs = ["+test=bist_reset"]
