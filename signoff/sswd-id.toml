include = ["signoff/sswd.limits.toml", "signoff/power_sources.toml", "signoff/sswd_setup.toml"]
design = "build/id-source/sswd.json"

# Release 2.1: release 1.2's routed layout of sswd with the ID register added
# by functional ECO. The design description reads the patched copy of the RTL,
# the bench and the model; files.synth is the synthesis of the patched RTL.
[vars]
config = "sswd"

[files]
synth = "build/sswd-id/synth/sswd.v"
def = "build/sswd-id/final/sswd.def"
gds = "build/sswd-id/final/sswd.gds"

# Everything but the new logic stays as released: ports, pins and their
# order, the outline, the place of every released cell and the clock tree
[frozen]
start = "build/sswd/final/sswd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
