include = ["signoff/tsc.limits.toml", "signoff/tsc_block.toml"]
name = "tsc-eco"

# release 1.1: the 1.0 database with output buffers at the pins
[files]
synth = "build/flow/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/tsc.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
