# SSWD trial global route: the clock-tree stage routed globally, to judge the
# floorplan by its congestion and its timing before any detailed routing. It
# writes the route guides, a DEF for the congestion map and timing reports,
# and saves no stage.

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

# Timing on the global routes, before and after the route stage's own
# repairs (flow/route.tcl), which come before its detailed routing
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -global_routing
proc worst_by_clock {when} {
    foreach side {max min} word {setup hold} {
        set worst [dict create]
        foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [$path target_clk]
            set name [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}]
            set slack [sta::time_sta_ui [$path slack]]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        foreach name [lsort [dict keys $worst]] {
            puts [format "trial_route: %s, %-9s %s worst %8.1f ps" $when $name $word [dict get $worst $name]]
        }
    }
}
worst_by_clock "before repair"
report_checks -path_delay max -format end -group_path_count 20 > $trial_dir/setup_before_repair.rpt
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
worst_by_clock "after repair"
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $trial_dir/setup.rpt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 > $trial_dir/hold.rpt
if {$overflow} {
    exit 1
}
puts "trial_route: no overflow"
