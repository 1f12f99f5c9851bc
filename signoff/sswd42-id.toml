include = ["signoff/sswd42.limits.toml", "signoff/sswd42_power_sources.toml", "signoff/sswd_setup.toml"]
design = "build/id-source/sswd42.json"

# Release 2.1: release 2.0's routed layout of sswd42 with the ID register added
# by functional ECO. The design description reads the patched copy of the RTL,
# the bench and the model; files.synth is the synthesis of the patched RTL.
[vars]
config = "sswd42"

[files]
synth = "build/sswd42-id/synth/sswd.v"
def = "build/sswd42-id/final/sswd.def"
gds = "build/sswd42-id/final/sswd.gds"

# Everything but the new logic stays as released: ports, pins and their
# order, the outline, the place of every released cell and the clock tree
[frozen]
start = "build/sswd42/final/sswd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
