# SSWD42 flow settings, over those of sswd

# Floorplan: the derivative's own 3:2 outline at 56%, fixed at its freeze
set die_width 205.092
set die_height 137.430

# Receiver region kept at the released block's width, so the extra width goes to the decoder
set west_share 0.2547

# Pins in release 1.2's order along each edge (scripts/pin_order.py)
set pin_order_file flow/pin_order.txt

# Utilization bands at placement, as for sswd: the decoder's extra cells fill
# the middle region to about 62%, inside its band
set region_bands {west {0.45 0.65} middle {0.45 0.65} east {0.45 0.65}}

# Keep the reset synchronizers among the registers of their clocks: placed
# at the reset pin in the west, the clk_log one gave the clk_log tree a
# branch of its own across the die and two more levels (runs/sswd42_closure.rst),
# and the core reset's one on pclk gave release 4.1's second sswd42 layout a
# pclk branch across the die, 86.5 ps of slew at clkbuf_1_0__f_pclk at SS.
# pclk has no multiplexer, so a pclk register's clock pin names its net.
set synchronizer_domains {u_resets.u_log_sync {u_clocks.u_log_mux.u_mux Y}
    u_resets.u_core_seen_sync {u_apb.u_bus.accepted$_SDFFE_PP0P_ CLK}}

# Guide the receiver's units into the west region while the placer spreads
# the cells. Unguided, the despreader lay 87.6% in the decoder region, and
# the decoder's cells spread west and east of their own; guided, the clk_dec
# tree ended 10 ps earlier and placed clk_samp setup improved by 10 ps
# (runs/sswd42_closure.rst)
set placement_guides {west {u_frontend u_correlator u_despreader}}

# Split a net for slew between its driver and a copy of the driver
# (flow/cts.tcl, clone_driver), as sswd_compact and sswd_lp do. On release
# 4.1's first layout of sswd42 the slew step's split buffer slew_split8485
# hung a level of about 32 ps under one clk_samp branch, and its registers
# ended at 354.4 ps at SS against the 350 ps insertion limit
# (run record Release 4.1).
set slew_split_clone 1

# Repair the nets that case analysis holds as well, cutting wires longer than
# 60 um (flow/cts.tcl), as sswd_compact does: with the core reset's
# synchronizer moved among the pclk registers in the east, sign-off read
# 645 ps of slew at SS on the test_mode net at u_resets.u_samp_sync.u_bypass/B2
# (limit 320 ps) on release 4.1's third sswd42 layout.
set held_net_wire_length 60
