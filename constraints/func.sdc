# SSWD functional mode

# Sample clock from the AFE
create_clock -name clk_samp -period 852 [get_ports clk_samp]
set_clock_uncertainty -setup 25 [get_clocks clk_samp]
set_clock_uncertainty -hold 10 [get_clocks clk_samp]

# Decoder and field clocks, divided at the root and defined on the bypass mux outputs
create_generated_clock -name clk_dec -source [get_ports clk_samp] -divide_by 2 [get_pins u_clocks.u_dec_mux.u_mux/Y]
set_clock_uncertainty -setup 50 [get_clocks clk_dec]
set_clock_uncertainty -hold 10 [get_clocks clk_dec]

create_generated_clock -name clk_log -source [get_ports clk_samp] -divide_by 4 [get_pins u_clocks.u_log_mux.u_mux/Y]
set_clock_uncertainty -setup 100 [get_clocks clk_log]
set_clock_uncertainty -hold 10 [get_clocks clk_log]

# Record clock, clk_log forwarded to the MAC
create_generated_clock -name rec_clk -source [get_pins u_clocks.u_log_mux.u_mux/Y] -divide_by 1 [get_ports rec_clk]
set_clock_uncertainty -setup 100 [get_clocks rec_clk]
set_clock_uncertainty -hold 10 [get_clocks rec_clk]

# Bus clock, asynchronous to the others
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# Clock slew on every pin of the trees, derived in the backend plan
set_max_transition 60 -clock_path [all_clocks]

# Hold the functional mode: dividers in use, scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Sample port and detect strobe, west edge
set samp_clock [at_mean_arrival clk_samp]
set_input_delay {*}$samp_clock -max 340 [get_ports {samp_valid samp_i[*] samp_q[*]}]
set_input_delay {*}$samp_clock -min 0 [get_ports {samp_valid samp_i[*] samp_q[*]}]
set_output_delay {*}$samp_clock -max 430 [get_ports det_strobe]
set_output_delay {*}$samp_clock -min 0 [get_ports det_strobe]

# Record port, east edge, timed at the forwarded clock's pin
set_input_delay -clock rec_clk -max 1500 [get_ports rec_ready]
set_input_delay -clock rec_clk -min 0 [get_ports rec_ready]
set_output_delay -clock rec_clk -max 1700 [get_ports {rec_valid rec_data[*]}]
set_output_delay -clock rec_clk -min 0 [get_ports {rec_valid rec_data[*]}]

# APB, east edge
set bus_clock [at_mean_arrival pclk]
set bus_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set bus_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$bus_clock -max 4500 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 4500 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Scan ports at 30% of the period of each chain's tree: chains 0-3 on clk_samp,
# 4-13 on clk_dec, 14 on clk_log, 15 on pclk
set chain_clocks {clk_samp {0 3 255.6} clk_dec {4 13 511.2} clk_log {14 14 1022.4} pclk {15 15 3000}}
dict for {clock chains} $chain_clocks {
    lassign $chains first last budget
    set chain_ports {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
    }
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget [get_ports $chain_ports -filter "direction == input"]
    set_input_delay {*}$outside -min 0 [get_ports $chain_ports -filter "direction == input"]
    set_output_delay {*}$outside -max $budget [get_ports $chain_ports -filter "direction == output"]
    set_output_delay {*}$outside -min 0 [get_ports $chain_ports -filter "direction == output"]
}

# Bound the asynchronous resets instead of timing them to a clock. Their
# release is synchronized in each domain, and the core reset's assertion on
# pclk as well, so no edge relation applies, but assertion must reach every
# synchronizer within one sample clock period.
set_max_delay 852 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the APB handshakes and the data that they qualify to one clk_log
# period. Both sides pass through two-flop synchronizers, and the data is held
# until the synchronized request arrives, so no clock relation applies.
set_max_delay 3408 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_log]
set_max_delay 3408 -ignore_clock_latency -from [get_clocks clk_log] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_log]
set_false_path -hold -from [get_clocks clk_log] -to [get_clocks pclk]
