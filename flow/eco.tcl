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

# Clock slew. The constraints hold every clock pin to 60 ps
# (set_max_transition -clock_path, read from the functional mode's). This
# extraction reads the slews of the clock network at SS up to 11.4% under
# sign-off's (release 4.1's sswd_compact: 59.5 against 61.7 ps at its worst
# tree buffer, past the end of a 51 um branch), so every clock pin is held
# 12% inside the limit, as the own clock check holds it. A clock net with
# loads over that aim gets a repeater for those loads, placed midway between
# the driver and them, on the driver net's routing rule and layers; the edit
# is then placed and routed, and timed again before the repairs below.
set handle [open $constraints_dir/func.sdc]
if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\M} [read $handle] -> clock_slew_limit]} {
    error "eco: $constraints_dir/func.sdc sets no set_max_transition -clock_path"
}
close $handle
set clock_slew_share 0.12
set clock_slew_aim [expr {$clock_slew_limit * (1 - $clock_slew_share)}]
set clock_repeater BUFx12f_ASAP7_75t_SL
set clock_layers M5-M7

# Return the slew at a pin, in ps, at its worst scene
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Return the loads of the clock network over the aim, by the net that drives them
proc clock_slew_misses {aim} {
    set misses [dict create]
    foreach mode $::modes {
        set_mode $mode
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
            if {[pin_slew $pin] <= $aim} continue
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![dict exists $misses $net] || [get_full_name $pin] ni [dict get $misses $net]} {
                dict lappend misses $net [get_full_name $pin]
            }
        }
    }
    set_mode func
    return $misses
}

set block [ord::get_db_block]
set slew_misses [clock_slew_misses $clock_slew_aim]
puts [format "eco: %d clock nets with loads over the %.1f ps slew aim" [dict size $slew_misses] $clock_slew_aim]
if {[dict size $slew_misses]} {
    follow_edits
    set repeated {}
    dict for {name pins} $slew_misses {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            puts "eco: clock net $name has no driving cell, left as it is"
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
            lassign [[[$block findInst $inst_name] findITerm $term_name] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            puts [format "eco: %s %.1f ps on %s" $pin [pin_slew [get_pins $pin]] $name]
        }
        set lx [expr {$sum_x / [llength $pins]}]
        set ly [expr {$sum_y / [llength $pins]}]
        set units [$block getDbUnitsPerMicron]
        set location [list [expr {($dx + $lx) / 2.0 / $units}] [expr {($dy + $ly) / 2.0 / $units}]]
        set_net_routing -layers $clock_layers [get_nets $name]
        insert_buffer -buffer_cell $clock_repeater -load_pins $pins -buffer_name clock_slew \
            -net_name clock_slew -location $location
        regexp {^(.*)/([^/]+)$} [lindex $pins 0] -> inst_name term_name
        set new_net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        $new_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $new_net setNonDefaultRule [$net getNonDefaultRule]
        }
        set_net_routing -layers $clock_layers [get_nets [$new_net getName]]
        lappend repeated [$new_net getName]
        puts [format "eco: %s repeats %d loads of %s at (%.1f, %.1f) um" [$new_net getName] [llength $pins] $name {*}$location]
    }
    set result [follow_edits -detailed -route_args [list -droute_end_iter 64] \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
    global_route -end_incremental
    puts "eco: clock repeaters placed and routed: $result"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    dict for {name pins} $slew_misses {
        foreach pin $pins {
            puts [format "eco: %s %.1f ps after the repeater" $pin [pin_slew [get_pins $pin]]]
        }
    }
    foreach name $repeated {
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {[get_property $pin direction] eq "input"} {
                puts [format "eco: %s %.1f ps behind %s" [get_full_name $pin] [pin_slew $pin] $name]
            }
        }
    }
    set left [clock_slew_misses $clock_slew_aim]
    puts [format "eco: %d clock nets left with loads over the slew aim" [dict size $left]]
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
