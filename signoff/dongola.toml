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
