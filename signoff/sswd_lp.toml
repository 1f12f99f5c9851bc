include = ["signoff/sswd_lp.limits.toml", "signoff/sswd_compact_power_sources.toml", "signoff/sswd_setup.toml"]
design = "designs/sswd_lp.json"

# sswd_compact with the correlator's datapath behind a clock gate while its
# output is unused (release 4.0), in sswd_compact's outline, macros and pins,
# laid out again in release 4.1. The design description reads the gated copy
# of the RTL, the bench and the model (make id-source, id-source/lp), with
# the revision 0x41. The power
# grid and its supply points are sswd_compact's. A new layout: no [frozen]
# table.
[vars]
config = "sswd_lp"

[files]
synth = "build/sswd_lp/synth/sswd.v"
def = "build/sswd_lp/final/sswd.def"
gds = "build/sswd_lp/final/sswd.gds"

# Reset bypass in test mode, from the ports
[[extra_bench]]
top = "sswd_test_mode_tb"
files = ["tests/test_mode/sswd_test_mode_tb.sv"]
plusargs = ["+test=core_reset", "+test=bus_reset", "+test=functional"]

# rst_n at its minimum length of 40 ns, alone and with presetn at 30 ns. The
# main bench has its twelve runs, so it is built again for these two.
[[extra_bench]]
top = "sswd_tb"
files = ["build/id-source/lp/tb/sswd_tb.sv"]
inc = ["build/id-source/lp/tb"]
plusargs = ["+test=rst_core_40ns", "+test=rst_both_40ns +verilator+rand+reset+2 +verilator+seed+4"]
defines = ["SSWD_REVISION=65"]
