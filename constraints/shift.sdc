# SSWD scan shift mode

# Shift clock on the sample clock pin; the bypass muxes pass it to all three trees
create_clock -name clk_samp -period 10000 [get_ports clk_samp]
set_clock_uncertainty -setup 25 [get_clocks clk_samp]
set_clock_uncertainty -hold 10 [get_clocks clk_samp]

# Record clock, the bypassed clk_log tree forwarded to the MAC. Its source is
# the clock pin, not the mux output: from the mux output, where clk_samp arrives
# only propagated, the timer's search for the source latency did not end.
create_generated_clock -name rec_clk -source [get_ports clk_samp] -divide_by 1 [get_ports rec_clk]
set_clock_uncertainty -setup 100 [get_clocks rec_clk]
set_clock_uncertainty -hold 10 [get_clocks rec_clk]

# Bus clock, asynchronous to the shift clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Clock slew on every pin of the trees, derived in the backend plan
set_max_transition 60 -clock_path [all_clocks]

# Hold the test mode: dividers and reset synchronizers bypassed. scan_en stays
# free, so that both shift and capture paths are timed; in capture the bypass
# takes the divider flop out of the clk_dec and clk_log paths, which can break hold.
set_case_analysis 1 [get_ports test_mode]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAM macros further, because their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram7_256x32}]

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_samp]
set bus_clock [at_mean_arrival pclk]

# Sample port and detect strobe at 30% of the shift period
set_input_delay {*}$shift_clock -max 3000 [get_ports {samp_valid samp_i[*] samp_q[*]}]
set_input_delay {*}$shift_clock -min 0 [get_ports {samp_valid samp_i[*] samp_q[*]}]
set_output_delay {*}$shift_clock -max 3000 [get_ports det_strobe]
set_output_delay {*}$shift_clock -min 0 [get_ports det_strobe]

# Record port at the forwarded clock's pin
set_input_delay -clock rec_clk -max 3000 [get_ports rec_ready]
set_input_delay -clock rec_clk -min 0 [get_ports rec_ready]
set_output_delay -clock rec_clk -max 3000 [get_ports {rec_valid rec_data[*]}]
set_output_delay -clock rec_clk -min 0 [get_ports {rec_valid rec_data[*]}]

# APB at its own budget, which holds in both modes
set bus_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set bus_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$bus_clock -max 4500 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 4500 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Scan ports at 30% of the period: chains 0-14 on the shift clock, 15 on pclk
set shift_ports {}
for {set chain 0} {$chain <= 14} {incr chain} {
    lappend shift_ports scan_in\[$chain\] scan_out\[$chain\]
}
set_input_delay {*}$shift_clock -max 3000 [get_ports $shift_ports -filter "direction == input"]
set_input_delay {*}$shift_clock -min 0 [get_ports $shift_ports -filter "direction == input"]
set_output_delay {*}$shift_clock -max 3000 [get_ports $shift_ports -filter "direction == output"]
set_output_delay {*}$shift_clock -min 0 [get_ports $shift_ports -filter "direction == output"]
set_input_delay {*}$bus_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[15]}]

# Scan enable and the resets, driven by the tester, reach both clocks
set tester_inputs [get_ports {scan_en rst_n presetn}]
set_input_delay {*}$shift_clock -max 3000 $tester_inputs
set_input_delay {*}$shift_clock -min 0 $tester_inputs
set_input_delay {*}$bus_clock -max 3000 -add_delay $tester_inputs
set_input_delay {*}$bus_clock -min 0 -add_delay $tester_inputs

# Bound the APB handshakes and the data that they qualify to one shift period.
# Both sides pass through two-flop synchronizers, and the data is held until
# the synchronized request arrives, so no clock relation applies.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_samp]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_samp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_samp]
set_false_path -hold -from [get_clocks clk_samp] -to [get_clocks pclk]
