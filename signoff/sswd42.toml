include = ["signoff/sswd42.limits.toml", "signoff/sswd42_power_sources.toml", "signoff/sswd_setup.toml"]
design = "designs/sswd42.json"

[vars]
config = "sswd42"

[files]
synth = "build/sswd42/synth/sswd.v"
def = "build/sswd42/final/sswd.def"
gds = "build/sswd42/final/sswd.gds"

