include = ["signoff/sswd.limits.toml", "signoff/power_sources.toml", "signoff/sswd_setup.toml"]
design = "build/id-source/sswd.json"

# Release 4.1: sswd laid out again from the patched copy of the RTL (make
# id-source: the ID register at the revision 0x22 and the APB unit's mends).
# The design description reads that copy, its bench and its model. A new
# layout: no [frozen] table.
[vars]
config = "sswd"

[files]
synth = "build/sswd/synth/sswd.v"
def = "build/sswd/final/sswd.def"
gds = "build/sswd/final/sswd.gds"

# Reset bypass in test mode, from the ports
[[extra_bench]]
top = "sswd_test_mode_tb"
files = ["tests/test_mode/sswd_test_mode_tb.sv"]
plusargs = ["+test=core_reset", "+test=bus_reset", "+test=functional"]

# rst_n at its minimum length of 40 ns, alone and with presetn at 30 ns. The
# main bench has its twelve runs, so it is built again for these two.
[[extra_bench]]
top = "sswd_tb"
files = ["build/id-source/tb/sswd_tb.sv"]
inc = ["build/id-source/tb"]
plusargs = ["+test=rst_core_40ns", "+test=rst_both_40ns +verilator+rand+reset+2 +verilator+seed+4"]
