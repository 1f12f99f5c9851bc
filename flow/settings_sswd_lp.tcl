# SSWD_LP flow settings, over those of sswd_compact

# Release 4.0's sswd_lp takes sswd_compact's outline, macros, pins, bands and
# tree settings unchanged, so that a chip takes either build in the same
# place (plan, chapter sswd_lp); its netlist, placement, trees and routing
# are its own.
source flow/settings_sswd_compact.tcl

# Clock-tree fixes of two findings of release 3.0, traced on this layout
# (run record sswd_lp). The clk_dec spread came from the slew step's split
# buffers, which hang a level under a gate copy's root buffer: split a net
# between its driver and a copy of it instead (flow/cts.tcl, clone_driver).
# The least hold slack, into a posterior SRAM's write data, came from that
# SRAM's clock pin standing after the registers that launch the data, since
# its feed aimed at the tree's mean: aim each SRAM's feed at the mean arrival
# of its launching registers (flow/cts.tcl, launch_arrival).
set slew_split_clone 1
set sram_launch_aim 1

# The aim's allowance for an SRAM's leaf buffer and its wire to the pins:
# on the first routed layout the clk_dec SRAM pins stood 16.5 ps after the
# tree's mean at SS on average, with their feeds on aim; the buffer's 30 ps
# of the placement-time estimate is 46 ps once routed (run record sswd_lp)
set macro_buffer_delay 46.0
