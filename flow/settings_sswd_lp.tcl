# SSWD_LP flow settings, over those of sswd_compact

# Release 4.0's sswd_lp takes sswd_compact's outline, macros, pins, bands and
# tree settings unchanged, so that a chip takes either build in the same
# place (plan, chapter sswd_lp); its netlist, placement, trees and routing
# are its own.
source flow/settings_sswd_compact.tcl
