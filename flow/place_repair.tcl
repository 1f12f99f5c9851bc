# SSWD placement repair and reports

set stage_input scan_stitch
source flow/open.tcl
read_sdc constraints/func.sdc
set report_dir $build_dir/reports
file mkdir $report_dir

# Stand a reset synchronizer among the registers of its clock, where the
# build's settings name it (synchronizer_domains: the synchronizer's instance
# prefix and the clock multiplexer whose output clocks it). Placement pulls
# it to the reset pin, and a clock tree then runs a branch of its own out to
# it. The flops go to the centre of the registers that the multiplexer's net
# clocks, directly or through clock gates, with the cells that serve only
# them.
proc domain_registers {mux_pin} {
    set block [ord::get_db_block]
    set queue [list [[[$block findInst [lindex $mux_pin 0]] findITerm [lindex $mux_pin 1]] getNet]]
    set registers {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match "ICG*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}
if {[info exists synchronizer_domains]} {
    set block [ord::get_db_block]
    foreach {prefix mux_pin} $synchronizer_domains {
        set flops {}
        foreach inst [$block getInsts] {
            if {[string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend flops $inst
            }
        }
        if {![llength $flops]} {
            error "place_repair: no flop of $prefix found"
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [domain_registers $mux_pin] {
            if {[lsearch $flops $inst] >= 0} continue
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {!$count} {
            error "place_repair: no register on the clock of [lindex $mux_pin 0]"
        }
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        # Cells whose every signal net touches only the flops and themselves
        set moved $flops
        foreach flop $flops {
            foreach iterm [$flop getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {[lsearch $moved $inst] >= 0} continue
                    set private 1
                    foreach term [$inst getITerms] {
                        set other_net [$term getNet]
                        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
                        foreach end [$other_net getITerms] {
                            if {[$end getInst] ne $inst && [lsearch $flops [$end getInst]] < 0} {
                                set private 0
                            }
                        }
                        if {[llength [$other_net getBTerms]]} {
                            set private 0
                        }
                    }
                    if {$private} {
                        lappend moved $inst
                    }
                }
            }
        }
        foreach inst $moved {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        puts [format "place_repair: %s, %d cells, moved to %.1f, %.1f um, the centre of %d registers on %s" \
            $prefix [llength $moved] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $count [lindex $mux_pin 0]]
    }
    detailed_placement
}

# Repair slew, capacitance and fanout, then legalize. Ports under case
# analysis are repaired too, so that scan_en gets its buffer tree.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup against ideal clocks, so that the clock-tree stage starts from a met placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

# Stop on an unconnected supply
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on an endpoint without a constraint. rec_clk is left out: it carries
# the forwarded clock, whose own definition stands on that port.
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -no_clock -verbose }
set unconstrained [lsearch -all -inline -not -exact [lmap line [split $setup_text "\n"] {
    expr {[string match "  *" $line] ? [string trim $line] : [continue]}
}] rec_clk]
if {[llength $unconstrained]} {
    error "place_repair: [llength $unconstrained] unconstrained endpoints or unclocked registers, such as [lrange $unconstrained 0 4]"
}

# Report the worst paths of each clock at the slow corner, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $report_dir/place_hold.rpt

# Report the decoder's layer loop: posterior read, cyclic shift and subtraction into the layer buffer
set posterior_macros [get_cells -quiet u_decoder.g_post*.u_post.u_macro]
if {[llength $posterior_macros] != 6} {
    error "place_repair: [llength $posterior_macros] posterior macros found, 6 expected"
}
report_checks -path_delay max -from $posterior_macros -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_layer_loop.rpt
set loop_path [lindex [find_timing_paths -path_delay max -from $posterior_macros] 0]
puts [format "place_repair: layer loop worst %.1f ps, into %s" [sta::time_sta_ui [$loop_path slack]] \
    [get_full_name [[$loop_path endpoint] pin]]]

# Print the worst and the total negative slack of each capturing clock
proc slack_by_clock {side word} {
    set worst [dict create]
    set total [dict create]
    foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [$path target_clk]
        set name [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        if {$slack < 0} {
            set sum [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
            dict set total $name [expr {$sum + $slack}]
        }
    }
    foreach name [lsort [dict keys $worst]] {
        set negative [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]
        puts [format "place_repair: %-9s %s worst %8.1f ps, total negative %8.1f ps" $name $word [dict get $worst $name] $negative]
    }
}
slack_by_clock max setup
slack_by_clock min hold

# Print the utilization of each region: the cells whose centre lies in it over its rows
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set receiver_east [expr {[$core xMin] + $west_share * [$core dx]}]
set field_west [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set field_west [expr {min($field_west, [[$inst getBBox] xMin] - round($pin_channel * $dbu))}]
    }
}
set region_edges [list receiver [$core xMin] $receiver_east decoder $receiver_east $field_west field $field_west [$core xMax]]
foreach {region west east} $region_edges {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
        if {$overlap > 0} {
            set row_area [expr {$row_area + double($overlap) * [$box dy]}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre >= $west && $centre < $east} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    puts [format "place_repair: region %-8s %6.1f-%6.1f um, cells %7.1f um2 over rows %7.1f um2, %4.1f%%" $region \
        [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {$cell_area / $dbu / $dbu}] \
        [expr {$row_area / $dbu / $dbu}] [expr {100 * $cell_area / $row_area}]]
}
report_wns -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt

# Save the stage, with a DEF for the open tools
write_db $build_dir/place_repair.odb
write_def $build_dir/placed.def

# Route globally to measure congestion
global_route -verbose -allow_congestion

# Read the shift constraints as well, at the end, so that a name in either
# file that matches nothing shows in this stage's log
read_sdc -mode shift constraints/shift.sdc
