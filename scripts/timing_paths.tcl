# Timing session for the path, exception and crossing reports

# Read the inputs from the environment
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set macro_views $::env(TIMING_MACRO_VIEWS)
set platform $::env(PLATFORM_DIR)
set out $::env(TIMING_OUT)
set tasks $::env(TIMING_TASKS)
puts "timing_paths: mode $mode, corner $corner, tasks $tasks"
puts "timing_paths: netlist $netlist, parasitics $spef, constraints $sdc"
foreach input [list $netlist $spef $sdc] {
    if {![file readable $input]} { error "timing_paths: cannot read $input" }
}
if {$corner ni {SS TT FF}} { error "timing_paths: unknown corner $corner" }
file mkdir $out

# Read the corner's cell Liberty, then the SRAM views that sign-off uses
foreach flavour {L R SL} {
    foreach {group issue} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${issue}.lib*]
    }
}
set macro_libs [glob -nocomplain $macro_views/*.lib]
if {[llength $macro_libs] != 3} { error "timing_paths: expected three SRAM views in $macro_views, found [llength $macro_libs]" }
foreach lib $macro_libs { read_liberty $lib }

# Read the routed netlist, its parasitics and the mode's constraints
read_verilog $netlist
link_design sswd
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again. The port budgets ask for clock arrivals while the
# constraints are read, and the output loads set before that reach the delay
# calculation only through a fresh read.
read_spef $spef
puts "timing_paths: design read"

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc clean {text} { string map {\t { } \n { }} $text }
proc row {channel args} { puts $channel [join [lmap word $args { clean $word }] \t] }
proc pin_name {pin} { if {$pin eq "NULL" || $pin eq ""} { return "" }; get_full_name $pin }
proc clock_name {clock} { if {$clock eq "NULL" || $clock eq ""} { return "" }; get_name $clock }
proc ends {side args} { find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args }

# Name the kind of check at a path end
proc end_kind {end} {
    if {[$end is_path_delay]} { return bounded }
    if {[$end is_output_delay]} { return output }
    if {[$end is_gated_clock]} { return gating }
    if {[$end is_check] || [$end is_latch_check]} { return [$end check_role] }
    return other
}

# Register, macro or port at either end of a path
proc owner {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    get_full_name [get_cells -of_objects $pin]
}

# Find the tree of every clock sink: walk forward from each bypass multiplexer
# through buffers, inverters and clock gates to the register and macro clock
# pins. The bus clock drives its registers alone.
proc walk_trees {} {
    global tree sink
    array unset tree
    array unset sink
    array unset ::macros
    set roots [list samp [get_pins u_clocks.u_samp_mux.u_mux/Y] dec [get_pins u_clocks.u_dec_mux.u_mux/Y] \
        log [get_pins u_clocks.u_log_mux.u_mux/Y]]
    foreach {name root} $roots {
        set nets [get_nets -of_objects $root]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set onward {}
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    if {[sta::is_clock $output]} { lappend onward [get_nets -of_objects $output] }
                }
                if {[llength $onward]} {
                    lappend nets {*}$onward
                } elseif {[get_property $load is_register_clock]} {
                    set tree([get_full_name $cell]) $name
                    set sink([get_full_name $cell]) [get_full_name $load]
                    if {[string match fake* [get_property $cell ref_name]]} { lappend ::macros($name) [get_full_name $cell] }
                }
            }
        }
    }
    foreach pin [all_registers -clock pclk -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[info exists tree($cell)]} { error "timing_paths: $cell is on a multiplexer tree and on pclk" }
        set tree($cell) pclk
        set sink($cell) [get_full_name $pin]
    }
    puts "timing_paths: [array size tree] clock sinks placed on their trees"
}
proc tree_of {name} {
    global tree
    if {[info exists tree($name)]} { return $tree($name) }
    return port
}

# Read one path into a summary row and a row for every point of its data path
proc read_path {group rank end} {
    set start [get_property $end startpoint]
    set target [$end target_clk_path]
    set summary [list $group $rank [$end min_max] [end_kind $end] [ps [$end slack]] [owner $start] [pin_name [$end pin]] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [tree_of [owner $start]] [tree_of [owner [$end pin]]] [owner $start] \
        [expr {$target eq "NULL" ? "" : [ps [$target arrival]]}] [ps [$end data_arrival_time]] [ps [$end data_required_time]]]
    set points {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            set cell port
            set instance [get_full_name $pin]
        } else {
            set instance [get_full_name [get_cells -of_objects $pin]]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
        }
        lappend points [list $group $rank [get_full_name $pin] [get_property $pin direction] $instance $cell \
            [get_property $point arrival]]
    }
    list $summary $points
}

# Write the worst paths of a group, with the report of the worst one. Every
# path is read before the clock arrivals are asked for, since a new query can
# free the paths that the timer returned.
proc write_group {summary points excerpt group count side args} {
    set found [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
    set rank 0
    set paths [lmap end [lrange $found 0 [expr {$count - 1}]] { read_path $group [incr rank] $end }]
    foreach path $paths {
        lassign $path fields rows
        set start [lindex $fields 11]
        set launch ""
        if {[info exists ::sink($start)]} {
            set launch [get_property [get_pins $::sink($start)] arrival_[lindex $fields 2]_rise]
        }
        row $summary {*}[lreplace $fields 11 11 $launch]
        foreach point $rows { row $points {*}$point }
    }
    if {[llength $paths]} {
        set channel [open $excerpt a]
        puts $channel "== $group"
        close $channel
        report_checks -path_delay $side -format full -digits 1 -group_path_count 1 {*}$args >> $excerpt
    }
    puts "timing_paths: group $group, [llength $paths] paths"
}

# Registers of a tree, as clock pins (launch) or cells (capture)
proc tree_clock_pins {name} {
    global tree sink
    get_pins [lmap {cell where} [array get tree] { if {$where ne $name} continue; set sink($cell) }]
}
proc tree_cells {name} {
    global tree
    get_cells [lmap {cell where} [array get tree] { if {$where ne $name} continue; set cell }]
}

walk_trees

# Worst setup and hold slack over every check
if {"slack" in $tasks} {
    set channel [open $out/slack.tsv w]
    row $channel side slack_ps kind endpoint startpoint
    foreach side {max min} {
        set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        set name [dict get {max setup min hold} $side]
        row $channel $name [ps [$end slack]] [end_kind $end] [pin_name [$end pin]] [owner [get_property $end startpoint]]
        puts "timing_paths: worst $name [ps [$end slack]] ps at [pin_name [$end pin]]"
    }
    close $channel
}

# Worst paths by group
if {"paths" in $tasks} {
    set summary [open $out/paths.tsv w]
    set points [open $out/points.tsv w]
    set excerpt $out/excerpts.txt
    close [open $excerpt w]
    row $summary group rank side kind slack_ps start end launch capture launch_tree capture_tree \
        launch_clock_ps capture_clock_ps arrival_ps required_ps
    row $points group rank pin direction instance cell arrival_ps
    if {$mode eq "func" && $corner eq "SS"} {
        set synchronous [get_clocks {clk_samp clk_dec clk_log}]
        write_group $summary $points $excerpt setup:clk_samp 5 max -from $synchronous -to [get_clocks clk_samp]
        write_group $summary $points $excerpt setup:clk_dec 5 max -from $synchronous -to [get_clocks clk_dec]
        write_group $summary $points $excerpt setup:clk_log 5 max -from $synchronous -to [get_clocks clk_log]
        foreach {name clock} {samp clk_samp dec clk_dec log clk_log} {
            write_group $summary $points $excerpt setup:sram>$clock 3 max -from [get_cells $::macros($name)] \
                -to [get_clocks $clock]
        }
        write_group $summary $points $excerpt setup:rec_clk 5 max -to [get_clocks rec_clk]
        write_group $summary $points $excerpt setup:rec_ready 5 max -from [get_clocks rec_clk]
        write_group $summary $points $excerpt setup:pclk 5 max -from [get_clocks pclk] -to [get_clocks pclk]
        write_group $summary $points $excerpt setup:pclk>clk_log 5 max -from [get_clocks pclk] -to [get_clocks clk_log]
        write_group $summary $points $excerpt setup:clk_log>pclk 5 max -from [get_clocks clk_log] -to [get_clocks pclk]
    }
    write_group $summary $points $excerpt hold:all 5 min
    if {$mode eq "shift"} {
        foreach launch {samp dec log} {
            set from [tree_clock_pins $launch]
            foreach capture {samp dec log} {
                set to [tree_cells $capture]
                if {$corner eq "SS"} {
                    write_group $summary $points $excerpt setup:$launch>$capture 5 max -from $from -to $to
                }
                write_group $summary $points $excerpt hold:$launch>$capture 5 min -from $from -to $to
            }
        }
    }
    close $summary
    close $points
}

# Every register pair of each clock pair (functional) or tree pair (shift).
# The launching registers are the startpoints of the capturing side's fanin
# that sit on the launching tree, and each of them is timed to every
# endpoint that it reaches, so an endpoint fed from several registers keeps
# a row for each.
proc capture_pins {name} {
    if {$name eq "rec"} { return [get_ports {rec_valid rec_data[*]}] }
    get_pins -of_objects [tree_cells $name] -filter "direction == input"
}
proc write_pairs {channel from to} {
    set targets [capture_pins $to]
    set capture [expr {$to eq "rec" ? $targets : [tree_cells $to]}]
    set starts {}
    foreach pin [get_fanin -to $targets -flat -startpoints_only] {
        set start [owner $pin]
        if {$from eq "rec" && $start eq "rec_ready"} {
            dict set starts $start [get_ports rec_ready]
        } elseif {[tree_of $start] eq $from && [info exists ::sink($start)]} {
            dict set starts $start [get_pins $::sink($start)]
        }
    }
    set count 0
    dict for {start launch} $starts {
        foreach side {max min} {
            foreach end [ends $side -from $launch -to $capture] {
                set stop [owner [$end pin]]
                row $channel $side [end_kind $end] [ps [$end slack]] $start [pin_name [$end pin]] $stop \
                    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
                    [tree_of $start] [tree_of $stop]
                incr count
            }
        }
    }
    puts "timing_paths: $from to $to, [dict size $starts] launching registers, $count path ends"
}

# The tester inputs' bus-clock paths into a tree, in the shift mode. Paths
# under a delay bound form a path group of their own, so the worst path of
# each group reaches every endpoint.
proc write_tester_paths {channel to capture} {
    set kept 0
    foreach side {max min} {
        foreach end [ends $side -from [get_ports {scan_en rst_n presetn}] -to $capture] {
            if {[clock_name [get_property $end startpoint_clock]] ne "pclk"} continue
            set stop [owner [$end pin]]
            row $channel $side [end_kind $end] [ps [$end slack]] [owner [get_property $end startpoint]] \
                [pin_name [$end pin]] $stop pclk [clock_name [get_property $end endpoint_clock]] port [tree_of $stop]
            incr kept
        }
    }
    puts "timing_paths: tester inputs to $to, $kept path ends"
}

if {"crossings" in $tasks} {
    set channel [open $out/crossings.tsv w]
    row $channel side kind slack_ps start end_pin end launch capture launch_tree capture_tree
    set sides [expr {$mode eq "func" ? {samp dec log pclk rec} : {samp dec log pclk}}]
    foreach from $sides {
        foreach to $sides {
            if {$from ne $to} { write_pairs $channel $from $to }
        }
    }
    if {$mode eq "shift"} {
        foreach to {samp dec log} { write_tester_paths $channel $to [tree_cells $to] }
    }
    close $channel

    # Clock arrival at every sink, midway between early and late, as the clock check takes it
    set channel [open $out/arrivals.tsv w]
    row $channel instance tree clocks early_ps late_ps
    set missing 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            incr missing
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        row $channel $cell [tree_of $cell] [lmap clock [get_property $pin clocks] { get_name $clock }] $early $late
    }
    close $channel
    puts "timing_paths: $missing register clock pins without a rising clock arrival"
}

# Endpoints timed, and every synchronous endpoint with its kind of check
if {"census" in $tasks} {
    set channel [open $out/census.tsv w]
    row $channel side kind slack_ps end_pin launch capture
    set synchronous [get_clocks -quiet {clk_samp clk_dec clk_log}]
    foreach from $synchronous {
        foreach to $synchronous {
            foreach side {max min} {
                foreach end [ends $side -from $from -to $to] {
                    row $channel $side [end_kind $end] [ps [$end slack]] [pin_name [$end pin]] \
                        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]
                }
            }
        }
    }
    close $channel
    set timed {}
    foreach end [ends max] { dict set timed [pin_name [$end pin]] 1 }
    set channel [open $out/timed.tsv w]
    row $channel figure value
    row $channel timed_endpoints [dict size $timed]
    close $channel
    puts "timing_paths: [dict size $timed] endpoints timed for setup"
}

# Each exception of the constraints, and the endpoints that its paths reach.
# The commands are evaluated here only for their arguments, with the object
# queries run by the timer as the constraints ran them.
namespace eval ::exception_words {
    foreach word {set_case_analysis set_max_delay set_false_path set_multicycle_path} {
        proc $word {args} { return $args }
    }
}
if {"exceptions" in $tasks} {
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle
    set channel [open $out/exceptions.tsv w]
    row $channel line command side endpoints bounded hold_paths constant clock_pins
    set listing [open $out/exception_ends.tsv w]
    row $listing line end_pin
    set number 0
    set command ""
    foreach line $lines {
        incr number
        if {$command eq ""} { set first $number }
        append command $line
        if {[string index $command end] eq "\\"} {
            set command [string range $command 0 end-1]
            continue
        }
        set text [string trim $command]
        set command ""
        set word [lindex [split $text] 0]
        if {$word ni {set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
                      set_clock_groups set_disable_timing}} continue
        if {$word in {set_clock_groups set_disable_timing set_min_delay}} {
            error "timing_paths: line $first, no endpoint count for $word"
        }
        set arguments [namespace eval ::exception_words $text]
        if {$word eq "set_case_analysis"} {
            set ports [lindex $arguments end]
            set reached [get_fanout -from $ports -flat -endpoints_only -trace_arcs all]
            set held [llength [lmap pin $reached { if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue; set pin }]]
            set clocked [llength [lmap pin $reached { if {![get_property $pin is_register_clock]} continue; set pin }]]
            row $channel $first $word both [llength $reached] "" "" $held $clocked
            continue
        }
        set filter {}
        set side min_max
        foreach {option} {-from -to -through} {
            set at [lsearch -exact $arguments $option]
            if {$at >= 0} { lappend filter $option [lindex $arguments $at+1] }
        }
        if {"-hold" in $arguments} { set side min }
        if {"-setup" in $arguments || $word eq "set_max_delay"} { set side max }
        set reached {}
        set bounded 0
        set checked 0
        foreach end [ends min_max {*}$filter] {
            if {![dict exists $reached [pin_name [$end pin]]]} { row $listing $first [pin_name [$end pin]] }
            dict set reached [pin_name [$end pin]] 1
            if {[$end min_max] eq "max" && [$end is_path_delay]} { incr bounded }
            if {[$end min_max] eq "min"} { incr checked }
        }
        row $channel $first $word $side [dict size $reached] $bounded $checked "" ""
        puts "timing_paths: line $first $word reaches [dict size $reached] endpoints"
    }
    close $channel
    close $listing

    # Inputs that carry a shift-clock and a bus-clock delay: which of their
    # endpoints under the bus-clock bound still get an ordinary check from the
    # shift clock. Bounded and checked paths fall into different path groups,
    # so the worst path of each group reaches every endpoint.
    if {$mode eq "shift"} {
        set channel [open $out/tester_inputs.tsv w]
        row $channel port side launch kind end_pin slack_ps
        foreach port {scan_en rst_n presetn} {
            foreach side {max min} {
                set seen {}
                foreach end [ends $side -from [get_ports $port]] {
                    if {[clock_name [get_property $end endpoint_clock]] ne "clk_samp"} continue
                    set launch [clock_name [get_property $end startpoint_clock]]
                    set key [list [pin_name [$end pin]] $launch]
                    if {[dict exists $seen $key]} continue
                    dict set seen $key 1
                    row $channel $port $side $launch [end_kind $end] [pin_name [$end pin]] [ps [$end slack]]
                }
                puts "timing_paths: $port, [dict size $seen] $side path ends into clk_samp"
            }
        }
        close $channel
    }
}
puts "timing_paths: done"
