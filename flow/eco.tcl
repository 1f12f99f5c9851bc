# SSWD ECO on the routed design

set stage_input route
set clock_tree_built 1
source flow/scenes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_extraction_rules_file $platform/rcx_patterns.rules
file mkdir $build_dir/reports

# Time the routed design on sign-off's parasitics where a run left them,
# else on an extraction of its own
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach corner $corners {
        foreach mode $modes {
            set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
            read_spef -corner $scene [file join $::env(ECO_PARASITICS) [dict get $corner_kit $corner].spef]
        }
    }
    puts "eco: timing on the parasitics in $::env(ECO_PARASITICS)"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
report_checks -path_delay min -group_path_count 50 -format end > $build_dir/reports/eco_hold_before.rpt
report_checks -path_delay max -group_path_count 50 -format end > $build_dir/reports/eco_setup_before.rpt
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair the last setup, hold, slew and load misses with margins for what
# sign-off reads worse than this extraction: hold in a flat read comes out a
# few ps worse, so it gets 10 ps
repair_routed_timing -setup_margin 5 -hold_margin 10 -rounds 3 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Hold the record outputs with rec_clk at the heaviest load that a chip may
# hang on it, 100 fF, where the constraints give 10 fF: the heavier load
# delays rec_clk at the port and takes from their hold. Repair again only
# where that hold is under the margin, with the load held there meanwhile.
set record_ports [get_ports {rec_valid rec_data[*]}]
set_load 100 [get_ports rec_clk]
set record_hold [get_property [lindex [find_timing_paths -path_delay min -to $record_ports -sort_by_slack] 0] slack]
puts [format "eco: record port hold %.1f ps with 100 fF on rec_clk" $record_hold]
if {$record_hold < 10.0} {
    repair_routed_timing -hold_margin 10 -rounds 1 -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    set record_hold [get_property [lindex [find_timing_paths -path_delay min -to $record_ports -sort_by_slack] 0] slack]
    puts [format "eco: record port hold %.1f ps with 100 fF on rec_clk after repair" $record_hold]
}
set_load 10 [get_ports rec_clk]

# Check the routing again after the changes
detailed_route -check_only -output_drc $build_dir/reports/eco_drc.rpt
set report [open $build_dir/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco: $violations router violations"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay min -group_path_count 50 -format end > $build_dir/reports/eco_hold_after.rpt
report_checks -path_delay max -group_path_count 50 -format end > $build_dir/reports/eco_setup_after.rpt
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Save the stage
write_db $build_dir/eco.odb
