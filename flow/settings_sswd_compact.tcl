# SSWD_COMPACT flow settings, over those of sswd

# Floorplan: release 3.0's outline, sized once from this build's synthesized
# netlist at 65% starting utilization, 3:2, on whole sites and rows with the
# 1.08 um pin margin (scripts/derive_outline.py; plan, chapter sswd_compact)
set die_width 186.678
set die_height 125.280
set target_utilization 0.65

# Pins in release 1.2's order along each edge (scripts/pin_order.py)
set pin_order_file flow/pin_order.txt

# Keep the clk_log reset synchronizer among the clk_log registers in the
# east, as in sswd42
set synchronizer_domains {u_resets.u_log_sync {u_clocks.u_log_mux.u_mux Y}}

# Guide the receiver's units into the west region while the placer spreads
# the cells, as in sswd42
set placement_guides {west {u_frontend u_correlator u_despreader}}
