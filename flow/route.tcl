# SSWD routing

set stage_input cts
set clock_tree_built 1
source flow/scenes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_extraction_rules_file $platform/rcx_patterns.rules
file mkdir $build_dir/reports

# Route signals on M2 to M7 and clock trunks on M5 to M7; M1 holds the cell
# pins and rails, M8 and M9 the grid
set_routing_layers -signal M2-M7 -clock M5-M7

# Route globally, and stop here on any overflow
if {[catch {global_route -congestion_iterations 100 \
        -congestion_report_file $build_dir/reports/congestion.rpt \
        -guide_file $build_dir/reports/route_guides.txt} message]} {
    puts "route: global routing left overflow, see $build_dir/reports/congestion.rpt: $message"
    write_db $build_dir/route_failed.odb
    exit 1
}
write_db $build_dir/global_route.odb

# Repair setup and hold on the global routes, then update the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# Cure antenna violations on the global routes
set antennas [check_antennas -report_file $build_dir/reports/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas "" -jumper_only
}

# Route in detail
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/detailed_route.odb

# Repair timing on extracted wires, rerouting what changes
repair_routed_timing -setup_margin 0 -hold_margin 5 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Report what is left
detailed_route -check_only -output_drc $build_dir/reports/route_drc_final.rpt
set report [open $build_dir/reports/route_drc_final.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "route: $violations router violations left"
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $antennas antenna violations left"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -format end -group_path_count 20 > $build_dir/reports/route_setup.rpt
report_checks -path_delay min -format end -group_path_count 20 > $build_dir/reports/route_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Save the stage
write_db $build_dir/route.odb
