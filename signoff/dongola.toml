include = ["signoff/dongola.limits.toml", "signoff/dongola_chip.toml"]
design = "design.json"
patience = 4

[files]
synth = "$build/synth/dongola.v"
odb = "$build/final/dongola.odb"
gds = "$build/final/dongola.gds"
