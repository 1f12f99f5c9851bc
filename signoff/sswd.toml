include = ["signoff/sswd.limits.toml", "signoff/power_sources.toml", "signoff/sswd_setup.toml"]
design = "design.json"

[vars]
config = "sswd"

[files]
synth = "build/sswd/synth/sswd.v"
def = "build/sswd/final/sswd.def"
gds = "build/sswd/final/sswd.gds"
