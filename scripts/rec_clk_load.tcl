# Load on rec_clk against the clk_log tree and the record port

# Read the inputs from the environment
set mode $::env(LOAD_MODE)
set corner $::env(LOAD_CORNER)
set netlist $::env(LOAD_NETLIST)
set spef $::env(LOAD_SPEF)
set platform $::env(PLATFORM_DIR)
set insertion_limit 420.0
set movement_limit 1.0
puts "rec_clk_load: mode $mode, corner $corner, netlist $netlist, parasitics $spef"
foreach input [list $netlist $spef constraints/$mode.sdc flow/rec_clk_limit.tcl] {
    if {![file readable $input]} {
        puts "rec_clk_load: FAIL cannot read $input"
        exit 1
    }
}

# Take the load limit of the specification, unless LOAD_LIMIT sets another
source flow/rec_clk_limit.tcl
set load_limit [format %g $rec_clk_max_load]
if {[info exists ::env(LOAD_LIMIT)] && $::env(LOAD_LIMIT) ne ""} {
    set load_limit $::env(LOAD_LIMIT)
    if {![string is double -strict $load_limit] || $load_limit <= 0} {
        puts "rec_clk_load: FAIL LOAD_LIMIT '$load_limit' is no load"
        exit 1
    }
    set load_limit [format %g $load_limit]
    puts "rec_clk_load: load limit $load_limit fF from LOAD_LIMIT, in place of the specification's $rec_clk_max_load fF"
} else {
    puts "rec_clk_load: load limit $load_limit fF from flow/rec_clk_limit.tcl"
}

# Step through the port's range with the limit itself as a step. The slew is
# judged up to the limit, every other item over the whole range.
set loads [lsort -real -unique [list 10 25 50 $load_limit 100]]

# Take the clock slew limit from the mode's constraints
set handle [open constraints/$mode.sdc]
set sdc_text [read $handle]
close $handle
set slew_limits [lmap {line value} \
    [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\M} $sdc_text] {set value}]
if {![llength $slew_limits]} {
    puts "rec_clk_load: FAIL constraints/$mode.sdc sets no clock slew limit (set_max_transition -clock_path)"
    exit 1
}
set slew_limit [tcl::mathfunc::min {*}$slew_limits]
puts [format "rec_clk_load: clock slew limit %.1f ps from constraints/%s.sdc" $slew_limit $mode]

# Read the corner's Liberty, cells first so that times are in ps
set kit [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
    foreach {group issue} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_${issue}.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the routed netlist, its parasitics and the mode's constraints
read_verilog $netlist
link_design sswd
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set port [get_ports rec_clk]
if {![sta::is_clock [sta::get_port_pin $port]]} {
    puts "rec_clk_load: FAIL rec_clk is not on a clock path, so the clock slew limit does not reach it"
    exit 1
}

# Find the clk_log sinks by structure, so that both modes judge the same
# pins: walk from the clk_log bypass mux through buffers, inverters and clock
# gates to every clock pin of a register or SRAM
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set macro_pins {}
set register_pins {}
set queue [list [get_nets -of_objects [get_pins u_clocks.u_log_mux.u_mux/Y]]]
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[dict exists $clock_pins [get_full_name $pin]]} {
            if {[string match "fake*" $master]} {
                lappend macro_pins $pin
            } else {
                lappend register_pins $pin
            }
        } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} {
                    lappend queue $next
                }
            }
        }
    }
}
puts "rec_clk_load: [llength $macro_pins] SRAM clock pins and [llength $register_pins] register clock pins behind clk_log"
if {[llength $macro_pins] != 8 || [llength $register_pins] == 0} {
    puts "rec_clk_load: FAIL expected the eight sweep-log SRAMs and some registers behind clk_log"
    exit 1
}

# Return the midway arrival of the rising edge at a clock pin, in ps, as the
# clock check reads insertion delay
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        puts "rec_clk_load: FAIL no rising arrival at [get_full_name $pin]"
        exit 1
    }
    return [expr {($early + $late) / 2}]
}

# Return the worst slack of the paths through a set of record ports
proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# Step the load and read the tree and the port at each step
set outputs [get_ports {rec_valid rec_data[*]}]
set failures 0
set base {}
set step_slews {}
puts [format "%-6s %-9s %-9s %-9s %-9s %-8s %-8s %-8s %-9s %-9s %-9s %-9s" \
    load macro_min macro_max reg_min reg_max spread moved slew out_setup out_hold rdy_setup rdy_hold]
foreach load $loads {

    # Read the parasitics again after each load, since a changed port load
    # reaches the delay calculation of an annotated net only through a read
    set_load $load $port
    read_spef $spef
    set now {}
    foreach pin [concat $macro_pins $register_pins] {
        dict set now [get_full_name $pin] [arrival $pin]
    }
    if {![dict size $base]} {
        set base $now
    }
    set moved 0.0
    dict for {name time} $now {
        set moved [expr {max($moved, abs($time - [dict get $base $name]))}]
    }
    set macro_times [lmap pin $macro_pins { dict get $now [get_full_name $pin] }]
    set register_times [lmap pin $register_pins { dict get $now [get_full_name $pin] }]
    set macro_latest [tcl::mathfunc::max {*}$macro_times]
    set register_earliest [tcl::mathfunc::min {*}$register_times]
    set register_latest [tcl::mathfunc::max {*}$register_times]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    dict set step_slews $load $slew
    set slacks [list \
        [worst_slack max -to $outputs] [worst_slack min -to $outputs] \
        [worst_slack max -from [get_ports rec_ready]] [worst_slack min -from [get_ports rec_ready]]]
    puts [format "%-6s %-9.1f %-9.1f %-9.1f %-9.1f %-8.1f %-8.2f %-8.1f %-9s %-9s %-9s %-9s" $load \
        [tcl::mathfunc::min {*}$macro_times] $macro_latest $register_earliest $register_latest \
        [expr {$register_latest - $register_earliest}] $moved $slew \
        {*}[lmap slack $slacks { expr {$slack eq "" ? "none" : [format %.1f $slack]} }]]

    # Judge the step
    if {$macro_latest > $insertion_limit} {
        puts [format "rec_clk_load: FAIL at %s fF an SRAM clock pin is at %.1f ps, over %.0f ps" $load $macro_latest $insertion_limit]
        incr failures
    }
    if {$moved > $movement_limit} {
        puts [format "rec_clk_load: FAIL at %s fF a clk_log sink moved %.2f ps from 10 fF, over %.1f ps" $load $moved $movement_limit]
        incr failures
    }
    if {$load > $load_limit} {
        puts [format "rec_clk_load: at %s fF the slew at rec_clk is %.1f ps, not judged: the load is over the %s fF limit" \
            $load $slew $load_limit]
    } elseif {$slew > $slew_limit} {
        puts [format "rec_clk_load: FAIL at %s fF the slew at rec_clk is %.1f ps, over %.1f ps" $load $slew $slew_limit]
        incr failures
    }
    foreach slack $slacks check {output_setup output_hold ready_setup ready_hold} {
        if {$slack eq ""} {
            puts "rec_clk_load: FAIL at $load fF no $check path of the record port"
            incr failures
        } elseif {$slack <= 0} {
            puts [format "rec_clk_load: FAIL at %s fF %s slack %.1f ps" $load $check $slack]
            incr failures
        }
    }
}

# Return the slew at rec_clk under a load, read as the steps read it
proc pin_slew {load} {
    set_load $load $::port
    read_spef $::spef
    set rise [get_property $::port slew_max_rise]
    set fall [get_property $::port slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        puts "rec_clk_load: FAIL no slew at rec_clk with $load fF"
        exit 1
    }
    return [expr {max($rise, $fall)}]
}

# Report the worst judged step
set judged [lmap load $loads {expr {$load <= $load_limit ? $load : [continue]}}]
set worst_load [lindex $judged 0]
foreach load $judged {
    if {[dict get $step_slews $load] > [dict get $step_slews $worst_load]} {
        set worst_load $load
    }
}
puts [format "rec_clk_load: slew at rec_clk from %s to %s fF at most %.1f ps (%s fF), limit %.1f ps" \
    [lindex $judged 0] [lindex $judged end] [dict get $step_slews $worst_load] $worst_load $slew_limit]

# Search for the largest load, to 0.1 fF, that keeps the pin within that
# limit. Loads are counted in tenths of a femtofarad, so that every trial is
# an exact figure, and the search starts from the steps above.
set over ""
set held 0
set held_slew [pin_slew 0]
puts "rec_clk_load: searching the load on rec_clk"
puts [format "  search 0.0 fF: slew %.2f ps" $held_slew]
if {$held_slew > $slew_limit} {
    puts [format "rec_clk_load: FAIL the slew at rec_clk is %.2f ps with no load, over the %.1f ps limit" \
        $held_slew $slew_limit]
    incr failures
} else {

    # Bracket the crossing between the last step within the limit and the
    # first one over it
    foreach load $loads {
        set slew [dict get $step_slews $load]
        if {$slew > $slew_limit} {
            set over [expr {round($load * 10)}]
            set over_slew $slew
            break
        }
        set held [expr {round($load * 10)}]
        set held_slew $slew
    }

    # Double the load past the last step while the pin stays within the limit
    set trial [expr {round([lindex $loads end] * 10)}]
    while {$over eq "" && $trial < 16000} {
        set trial [expr {$trial * 2}]
        set slew [pin_slew [expr {$trial / 10.0}]]
        puts [format "  search %.1f fF: slew %.2f ps" [expr {$trial / 10.0}] $slew]
        if {$slew > $slew_limit} {
            set over $trial
            set over_slew $slew
        } else {
            set held $trial
            set held_slew $slew
        }
    }
    if {$over eq ""} {
        puts [format "rec_clk_load: FAIL the slew at rec_clk stays within %.1f ps up to %.1f fF, and the search found no crossing" \
            $slew_limit [expr {$held / 10.0}]]
        incr failures
    }
}

# Halve the bracket down to 0.1 fF
if {$over ne ""} {
    while {$over - $held > 1} {
        set trial [expr {($held + $over) / 2}]
        set slew [pin_slew [expr {$trial / 10.0}]]
        puts [format "  search %.1f fF: slew %.2f ps" [expr {$trial / 10.0}] $slew]
        if {$slew > $slew_limit} {
            set over $trial
            set over_slew $slew
        } else {
            set held $trial
            set held_slew $slew
        }
    }
    puts [format "rec_clk_load: slew limit %.1f ps holds to %.1f fF (%.2f ps there, %.2f ps at %.1f fF)" \
        $slew_limit [expr {$held / 10.0}] $held_slew $over_slew [expr {$over / 10.0}]]
    set margin [expr {$held / 10.0 - $load_limit}]
    puts [format "rec_clk_load: load limit %s fF, %.1f fF %s that load" $load_limit [expr {abs($margin)}] \
        [expr {$margin < 0 ? "over" : "under"}]]
}

if {$failures} {
    puts "rec_clk_load: FAIL, mode $mode, corner $corner, $failures items"
    exit 1
}
puts "rec_clk_load: PASS, mode $mode, corner $corner"
