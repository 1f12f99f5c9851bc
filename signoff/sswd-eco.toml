include = ["signoff/sswd.limits.toml", "signoff/power_sources.toml", "signoff/sswd_setup.toml"]
design = "build/sswd-eco/source/design.json"

# Release 1.1: the released layout with rec_clk on a driver of its own
[files]
synth = "build/sswd/synth/sswd.v"
def = "build/sswd-eco/final/sswd.def"
gds = "build/sswd-eco/final/sswd.gds"

# Everything stays as released. The check counts the new driver under
# cells_added and neither it nor the fillers under it as a change of
# placement or clock_tree, so no name is excepted.
[frozen]
start = "build/sswd/final/sswd.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
