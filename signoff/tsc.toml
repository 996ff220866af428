include = ["signoff/tsc.limits.toml", "signoff/tsc_block.toml"]

# the flow's build folder; another one by -D flow=...
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth.v"
odb = "build/$flow/final.odb"
gds = "build/$flow/tsc.gds"
