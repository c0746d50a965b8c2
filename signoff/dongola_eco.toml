include = ["signoff/dongola_eco.limits.toml", "signoff/dongola_chip.toml"]
design = "$build/eco_source/design.json"
patience = 4

# Release 1.3 from the release 1.2 base layers
[files]
synth = "$build/eco_synth/dongola.v"
odb = "$build/metal/final/dongola.odb"
gds = "$build/metal/final/dongola.gds"

[frozen]
start = "$build/final/dongola.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# Sign-off holds every listed layer unchanged, so the list names the upper masks that the change must not touch
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_5_5_flop0"]
reason = "READ_CLEARS is the spare flop spare_5_5_flop0, which the change connects to the leaf of the CONTROL field's clock gate, so the clock tree gains exactly that sink. Its cells, places and every other sink are kept."

# Test of READ_CLEARS
[[extra_bench]]
top = "dongola_read_clears_tb"
files = ["eco/tests/dongola_read_clears_tb.sv"]
plusargs = ["+test=strobe_drops", "+test=dwell_drops"]
