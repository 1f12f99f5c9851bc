# SSWD trial global route: the clock-tree stage routed globally, to judge the
# floorplan by its congestion before any detailed routing. It writes the
# route guides and a DEF for the congestion map and changes no stage.

set stage_input cts
set clock_tree_built 1
source flow/scenes.tcl
set_mode func
set trial_dir $build_dir/trial
file mkdir $trial_dir

# The route stage's layers and effort
set_routing_layers -signal M2-M7 -clock M5-M7
set overflow 0
if {[catch {global_route -congestion_iterations 100 \
        -congestion_report_file $trial_dir/congestion.rpt \
        -guide_file $trial_dir/route_guides.txt} message]} {
    puts "trial_route: global routing left overflow, see $trial_dir/congestion.rpt: $message"
    set overflow 1
}
write_def $trial_dir/global_route.def

# Timing on the global routes, before any repair
estimate_parasitics -global_routing
set worst [dict create]
foreach path [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$path target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
foreach name [lsort [dict keys $worst]] {
    puts [format "trial_route: %-9s setup worst %8.1f ps" $name [dict get $worst $name]]
}
report_checks -path_delay max -format end -group_path_count 20 > $trial_dir/setup.rpt
if {$overflow} {
    exit 1
}
puts "trial_route: no overflow"
