include = ["signoff/sswd_compact.limits.toml", "signoff/sswd_compact_power_sources.toml", "signoff/sswd_setup.toml"]
design = "designs/sswd_compact.json"

# The 21-lane function in an outline sized at 65% starting utilization
# (release 3.0), laid out again in releases 4.1 and 4.2. The design description reads
# the patched copy of the RTL, the bench and the model (make id-source), with
# the revision 0x32. A new layout: no [frozen] table.
[vars]
config = "sswd_compact"

[files]
synth = "build/sswd_compact/synth/sswd.v"
def = "build/sswd_compact/final/sswd.def"
gds = "build/sswd_compact/final/sswd.gds"

# Reset bypass in test mode, from the ports
[[extra_bench]]
top = "sswd_test_mode_tb"
files = ["tests/test_mode/sswd_test_mode_tb.sv"]
plusargs = ["+test=core_reset", "+test=bus_reset", "+test=functional"]

# rst_n at its minimum length of 40 ns, alone and with presetn at 30 ns. The
# main bench has its twelve runs, so it is built again for these two.
[[extra_bench]]
top = "sswd_tb"
files = ["build/id-source/compact/tb/sswd_tb.sv"]
inc = ["build/id-source/compact/tb"]
plusargs = ["+test=rst_core_40ns", "+test=rst_both_40ns +verilator+rand+reset+2 +verilator+seed+4"]
defines = ["SSWD_REVISION=50"]
