include = ["signoff/bushlark.limits.toml", "signoff/bushlark_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
