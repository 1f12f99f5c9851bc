include = ["signoff/sswd42.limits.toml", "signoff/sswd42_power_sources.toml", "signoff/sswd_setup.toml"]
design = "designs/sswd42.json"

[vars]
config = "sswd42"

[files]
synth = "build/sswd42/synth/sswd.v"
def = "build/sswd42/final/sswd.def"
gds = "build/sswd42/final/sswd.gds"

# Outline fixed at the derivative's RTL freeze: 205.092 x 137.430 um at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28185.8
