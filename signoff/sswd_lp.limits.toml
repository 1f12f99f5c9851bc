# SSWD_LP, the compact build with the correlator gated while its output is unused: the specification's limits
kind = "block"
kit = "asap7"
# planned size 52,000 cells; ceiling at twice that
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power, per master: both two-port masters at the delay-line value
[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeregfile_32x46 = 3.0
fakeram7_256x32 = 0.5

# functional clocks
[[timing.clock]]
name = ["clk_samp"]
modes = ["func"]
period_ns = 0.852
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_dec"]
modes = ["func"]
period_ns = 1.704
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_log", "rec_clk"]
modes = ["func"]
period_ns = 3.408
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz, dividers bypassed
[[timing.clock]]
name = ["clk_samp"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_dec"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]
optional = true

[[timing.clock]]
name = ["clk_log", "rec_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]
optional = true

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# sample port and detect strobe, west edge, on clk_samp
[[timing.port]]
name = ["samp_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# record port, east edge, on clk_log
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 1.50]
output_ns = [0.0, 1.70]

# APB, east edge, on pclk at 100 MHz in both modes
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports, south edge
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# record deadline: from a PPDU's last sample to its record at the port
[[goal]]
figure = "bench_max_record_latency_ns"
max = 2000

# decode time of one codeword at eight iterations
[[goal]]
figure = "bench_max_decode_cycles"
max = 560

# back-to-back PPDUs: gap in the workload and records lost
[[goal]]
figure = "bench_ppdu_gap_ns"
max = 1000

[[goal]]
figure = "bench_max_records_lost"
max = 0

# outline of the compact build, at 65% starting utilization and 3:2 wide: about 23,394 um2, rounding allowed; sswd_lp keeps it
[[goal]]
figure = "die_area_um2"
max = 23450

# power at the workload, functional mode, typical corner, macros at their assumed power: release 3.0's 60.3 mW less the gated correlator
[[goal]]
figure = "power_mw"
max = 56.5
