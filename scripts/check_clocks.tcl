# Clock skew and insertion delay on the final layout

# Read the inputs from the environment
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set platform $::env(PLATFORM_DIR)
set skew_limit 80.0
set insertion_limit {clk_samp 350.0 clk_dec 420.0 clk_log 420.0}
set synchronous {clk_samp clk_dec clk_log}
puts "check_clocks: mode $mode, corner $corner, netlist $netlist, parasitics $spef"

# Read the corner's Liberty, cells first so that times are in ps
set kit [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {L R SL} {
    foreach {group issue} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_${issue}.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the routed netlist, the mode's constraints and the parasitics
read_verilog $netlist
link_design sswd
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Name the divided trees where the mode leaves them to clk_samp (scan shift),
# so that each register is judged by its own tree's limit
foreach {clock mux} {clk_dec u_dec_mux clk_log u_log_mux} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        create_generated_clock -name $clock -source [get_ports clk_samp] -divide_by 1 \
            [get_pins u_clocks.$mux.u_mux/Y]
        puts "check_clocks: $clock named on u_clocks.$mux.u_mux/Y for this mode"
    }
}
set_propagated_clock [all_clocks]

# Free scan_en for the clock paths: the timer passes no rising edge through a
# kit clock gate whose SE is held at 1, and would lose every gated register in
# shift mode. The clock network itself depends on test_mode alone.
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
}
read_spef $spef

# Return the midway arrival of the rising clock edge at a pin, by clock
proc arrivals_at {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set found {}
    if {[string is double -strict $early] && [string is double -strict $late]
            && abs($early) < 1e6 && abs($late) < 1e6} {
        foreach clock [get_property $pin clocks] {
            dict set found [get_name $clock] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Collect the arrival at every register clock pin by clock. The divider
# counter sits on the bare port net at the root, and clock gates drive a
# clock themselves, so both are no sinks; SRAM clock pins are judged apart.
set arrival [dict create]
set macro_arrival [dict create]
set missing {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "u_clocks.divide_by_*" [get_name $cell]]} continue
    if {[string match "fake*" [get_property $cell ref_name]]} {
        dict for {clock time} [arrivals_at $pin] {
            dict set macro_arrival $clock [get_full_name $pin] $time
        }
        continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} continue
    set found [arrivals_at $pin]
    if {![dict size $found]} {
        lappend missing [get_full_name $pin]
    }
    dict for {clock time} $found {
        dict set arrival $clock [get_name $cell] $time
    }
}
dict for {clock times} $arrival {
    puts [format "check_clocks: %s reaches %d registers" $clock [dict size $times]]
}

set failures 0

# Judge the SRAM clock pins as sinks of their tree: against the insertion
# limit, with the registers' mean beside them
dict for {clock times} $macro_arrival {
    if {![dict exists $arrival $clock]} continue
    set registers [dict values [dict get $arrival $clock]]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set values [dict values $times]
    set latest [tcl::mathfunc::max {*}$values]
    set verdict ok
    set limit ""
    if {[dict exists $insertion_limit $clock]} {
        set limit [dict get $insertion_limit $clock]
        if {$latest > $limit} {
            set verdict FAIL
            incr failures
        }
    }
    puts [format "check_clocks: %s macro clock pins %d, %.1f to %.1f ps, register mean %.1f ps, insertion limit %s ps %s" \
        $clock [llength $values] [tcl::mathfunc::min {*}$values] $latest $mean [expr {$limit eq "" ? "none" : [format %.0f $limit]}] $verdict]
    if {$verdict ne "ok"} {
        puts "  latest [lindex [lsort -real -stride 2 -index 1 $times] end-1]"
    }
}

# Judge skew within each domain and insertion delay from the clk_samp port
puts [format "%-10s %10s %10s %10s %10s %8s" clock registers earliest latest skew limit]
dict for {clock times} $arrival {
    set values [dict values $times]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set order [lsort -real -stride 2 -index 1 $times]
    set skew [expr {$latest - $earliest}]
    set verdict ok
    if {$skew > $skew_limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "%-10s %10d %10.1f %10.1f %10.1f %8.0f %s" $clock [llength $values] $earliest $latest $skew $skew_limit $verdict]
    if {$verdict ne "ok"} {
        puts "  earliest [lindex $order 0], latest [lindex $order end-1]"
    }
    if {[dict exists $insertion_limit $clock]} {
        set limit [dict get $insertion_limit $clock]
        set verdict ok
        if {$latest > $limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-10s insertion %.1f ps, limit %.0f ps %s" $clock $latest $limit $verdict]
    }
}

# Find the registers at each end of every crossing among the synchronous clocks
proc crossing_registers {from to} {
    set report [file join [pwd] build check_clocks_paths.txt]
    file mkdir [file dirname $report]
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -format short > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set starts [regexp -all -inline -line {^Startpoint: (\S+)} $text]
    set ends [regexp -all -inline -line {^Endpoint: (\S+)} $text]
    set names {}
    foreach {line name} [concat $starts $ends] {
        dict set names [regsub {/[^/]+$} $name {}] 1
    }
    return [dict keys $names]
}

# Judge skew across the clocks at the registers of each crossing
foreach from $synchronous {
    foreach to $synchronous {
        if {$from eq $to || ![dict exists $arrival $from] || ![dict exists $arrival $to]} continue
        set times {}
        foreach register [crossing_registers $from $to] {
            foreach clock [list $from $to] {
                if {[dict exists $arrival $clock $register]} {
                    lappend times [dict get $arrival $clock $register]
                }
            }
        }
        if {![llength $times]} {
            puts "check_clocks: no crossing from $from to $to in mode $mode"
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        set verdict ok
        if {$skew > $skew_limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "crossing %s -> %s: %d registers, skew %.1f ps, limit %.0f ps %s" \
            $from $to [llength $times] $skew $skew_limit $verdict]
    }
}

# Every register must have a clock arrival
if {[llength $missing]} {
    puts "check_clocks: FAIL, [llength $missing] register clock pins have no rising arrival, e.g. [lindex $missing 0]"
    incr failures
}
if {$failures} {
    puts "check_clocks: FAIL, mode $mode, corner $corner, $failures items over their limits"
    exit 1
}
puts "check_clocks: PASS, mode $mode, corner $corner"
