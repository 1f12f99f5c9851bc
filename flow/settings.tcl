# SSWD flow settings, by stage

# Platform and build folders
set platform $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set flavours {L R SL}

# Floorplan: the outline fixed at RTL freeze, 3:2, sized for 56% of the core
# filled by scan-swapped cells and macros
set die_width 200.988
set die_height 134.730
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set target_utilization 0.56
set die_aspect 1.5

# Utilization bands at placement, taps not counted: the core, and each region
set core_band {0.55 0.60}
set region_bands {west {0.45 0.65} middle {0.45 0.65} east {0.45 0.65}}

# Receiver region, from the west edge, as a share of the core width
set west_share 0.26

# Macro keep-outs: halo on every side, pin channels between facing macros
set macro_halo 2.16
set macro_gap 0.54
set pin_channel 8.64
set pin_channel_density 50
set log_setback 12.96

# Pins by edge
set west_pins {clk_samp rst_n samp_valid samp_i[*] samp_q[*] det_strobe}
set east_pins {rec_clk rec_valid rec_data[*] rec_ready pclk presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr}
set south_pins {test_mode scan_en scan_in[*] scan_out[*]}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers for signals; the grid takes M8 and M9
set signal_layer_bottom M1
set signal_layer_top M7

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m8_strap_width 0.12
set m8_strap_pitch 0.54
set m9_strap_width 0.48
set m9_strap_pitch 1.6
set m9_strap_offset 1.0
set stack_cut_pitch 0.114
set rail_stack_columns 3
set macro_grid_halo 0.2

# Scan: flops swapped after the floorplan and stitched after global placement
set scan_chain_count 16
set scan_excluded {u_clocks.divide_by_*}
set scan_clocks {clk_samp clk_dec clk_log pclk}
set scan_chains {clk_samp 4 clk_dec 10 clk_log 1 pclk 1}

# Placement
set place_density 0.68
set place_seed 1

# A derivative's own outline, floorplan and regions
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne "sswd"} {
    source flow/settings_$::env(FLOW_CONFIG).tcl
}
