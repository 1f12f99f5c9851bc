# SSWD_COMPACT flow settings, over those of sswd

# Floorplan: release 3.0's outline, sized once from this build's synthesized
# netlist at 65% starting utilization, 3:2, on whole sites and rows with the
# 1.08 um pin margin (scripts/derive_outline.py; plan, chapter sswd_compact)
set die_width 186.678
set die_height 125.280
set target_utilization 0.65

# Utilization bands at placement, taps not counted, moved up with the sized
# utilization: sswd's bands stand 1 point under and 4 over its 56% for the
# core, and 11 under and 9 over for each region; the compact build keeps
# those distances from 65%. The trial placement measured 65.6% for the core
# and 57.0%, 67.1% and 70.2% for the regions (run record sswd_compact).
set core_band {0.64 0.69}
set region_bands {west {0.54 0.74} middle {0.54 0.74} east {0.54 0.74}}

# Pins in release 1.2's order along each edge (scripts/pin_order.py)
set pin_order_file flow/pin_order.txt

# Keep the clk_log reset synchronizer among the clk_log registers in the
# east, as in sswd42, and the core reset's synchronizer on pclk among the
# pclk registers. pclk has no multiplexer, so a pclk register's clock pin
# names its net. Placed at the rst_n pin in the west, the latter's cleared
# pair pulled a pclk branch of 133 um across the die, 63.8 ps of slew at SS
# at clkbuf_1_0__f_pclk on release 4.1's first sswd_lp layout.
set synchronizer_domains {u_resets.u_log_sync {u_clocks.u_log_mux.u_mux Y}
    u_resets.u_core_seen_sync {u_apb.u_bus.accepted$_SDFFE_PP0P_ CLK}}

# Guide the receiver's units into the west region while the placer spreads
# the cells, as in sswd42
set placement_guides {west {u_frontend u_correlator u_despreader}}

# The decoder's layer buffer and column collector are not guided to the ends
# of the decoder channel: guided there (channel_end_guides, flow/place.tcl)
# in a trial, they pushed the check unit east, raised the channel's vertical
# usage from 26% to 35% mean and cut clk_dec and clk_log setup on the global
# routes by half (run record sswd_compact, trial 2)

# Slew aim of an SRAM's clock feed net (flow/cts.tcl, build_feed), from its
# delay cell to the SRAM's leaf buffer: 55 ps, inside the 60 ps limit at every
# tree pin. In the compact layout the north-east log macro's one feed within
# reach met its arrival aim only through the low-leakage HB3 at 53 ps, over
# the tree's 45 ps aim; HB2 reached 13 ps early, and the regular-threshold
# delay cells gave 61 to 70 ps (run record sswd_compact)
set feed_slew_aim 55.0

# Hang the clock muxes' select pins on the test_mode port's net when the
# clock-tree stage moves the muxes to the root (flow/cts.tcl). Left on the
# buffer net that placement repair built for them in the east, they ended
# 137 um from its INVx1 at the west edge, 574 ps of slew at sign-off against
# its 320 ps limit (run record sswd_compact)
set root_selects_on_port 1

# Repair the nets that case analysis holds as well, cutting wires longer than
# 60 um (flow/cts.tcl): with the muxes' selects moved, sign-off still read
# 527 ps on a reset synchronizer's bypass select, a held net that runs across
# the die, where the repair read no violation (run record sswd_compact)
set held_net_wire_length 60

# Split a net for slew between its driver and a copy of the driver, and aim
# each SRAM's feed at its launching registers, allowing 46 ps for the leaf
# buffer and its wire (flow/cts.tcl, clone_driver and launch_arrival; run
# record sswd_lp). Release 4.0 set these for sswd_lp alone. On release 4.1's
# layout of sswd_compact without them, clk_dec reached 402.4 ps at SS and the
# clk_samp to clk_dec crossing spread 77.8 ps against its 70 ps limit, while
# sswd_lp's trees with them ended 339.3 ps (clk_dec) against 326.5 ps
# (clk_samp) at the clock-tree stage.
set slew_split_clone 1
set sram_launch_aim 1
set macro_buffer_delay 46.0
