# Clock slew, skew and insertion delay on the final layout

# Read the inputs from the environment
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set platform $::env(PLATFORM_DIR)
# Hold every skew item 10 ps inside the requirements' 80 ps at every corner:
# the check reads the flow's extraction, and sign-off's parasitics moved the
# latest register arrivals of release 1.2 by up to 6.3 ps at SS
set skew_requirement 80.0
set skew_margin 10.0
set skew_limit [expr {$skew_requirement - $skew_margin}]
set insertion_limit {clk_samp 350.0 clk_dec 420.0 clk_log 420.0}
set synchronous {clk_samp clk_dec clk_log}
puts "check_clocks: mode $mode, corner $corner, netlist $netlist, parasitics $spef"
foreach input [list $netlist $spef constraints/$mode.sdc] {
    if {![file readable $input]} {
        puts "check_clocks: FAIL, cannot read $input"
        exit 1
    }
}

# Keep every sink 10 ps inside its insertion limit at the slow corner, the
# margin of the backend plan for the typical-only SRAM views
set insertion_margin [expr {$corner eq "slow" ? 10.0 : 0.0}]

# Take the clock slew limit from the mode's constraints
set handle [open constraints/$mode.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\M} $sdc_text -> slew_limit]} {
    puts "check_clocks: FAIL, constraints/$mode.sdc sets no set_max_transition -clock_path"
    exit 1
}
# Hold every clock pin 12% inside that limit: this check reads the flow's
# extraction, which reads the slews of the clock network up to 11.4% under
# sign-off's parasitics (release 4.1's sswd_compact at SS: its worst tree
# buffer input 59.5 ps here, 61.7 ps on sign-off's)
set slew_share 0.12
set sdc_slew_limit $slew_limit
set slew_limit [expr {$sdc_slew_limit * (1 - $slew_share)}]
puts [format "check_clocks: clock slew limit %.1f ps from constraints/%s, held at %.1f ps" $sdc_slew_limit $mode $slew_limit]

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

# Read the routed netlist, the parasitics and the mode's constraints
read_verilog $netlist
link_design sswd
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set failures 0

# Judge output hold from the mean arrival of the port budget's reference
# register, before the divided trees get names of their own in scan shift.
# The timer counts from that register's early arrival, where the budget is
# written from its mean, midway between early and late.
proc hold_from_mean {port} {
    with_output_to_variable text [list report_checks -path_delay min -to [get_ports $port] -format full -digits 3]
    if {![regexp {output port clocked by (\S+)\)} $text -> clock]} {
        return ""
    }
    set capture [string range $text [string first "data arrival time" $text] end]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $capture -> used]
            || ![regexp {(-?[0-9.]+)\s+slack} $capture -> slack]} {
        error "cannot read the hold path to $port"
    }
    set reference [at_mean_arrival $clock]
    if {[set at [lsearch $reference -reference_pin]] < 0} {
        error "the budget of $port on $clock has no reference register"
    }
    set pin [lindex $reference $at+1]
    set mean [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    return [list $clock [get_full_name $pin] $used $mean $slack [expr {$slack - ($mean - $used)}]]
}
set hold_ports [concat det_strobe [lmap port [get_ports {scan_out[*]}] { get_full_name $port }]]
set worst_hold ""
foreach port $hold_ports {
    if {[catch {hold_from_mean $port} result]} {
        puts "check_clocks: FAIL, $result"
        incr failures
        continue
    }
    if {$result eq ""} {
        puts "check_clocks: $port has no hold check in mode $mode"
        continue
    }
    lassign $result clock pin used mean slack from_mean
    puts [format "  %s on %s: slack %.1f ps, from the mean %.1f ps" $port $clock $slack $from_mean]
    if {$worst_hold eq "" || $from_mean < [lindex $worst_hold end]} {
        set worst_hold [list $port $clock $pin $used $mean $slack $from_mean]
    }
    if {$from_mean < 0} {
        puts [format "check_clocks: FAIL, %s output hold %.1f ps from the mean arrival of %s (timer %.1f ps)" \
            $port $from_mean $pin $slack]
        incr failures
    }
}
if {$worst_hold ne ""} {
    puts [format "output hold %s on %s: reference %s at %.1f ps early, %.1f ps mean; slack %.1f ps, from the mean %.1f ps" \
        {*}$worst_hold]
}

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

# Judge the SRAM clock pins as sinks of their domain: insertion delay, and
# skew against the domain's registers
dict for {clock times} $macro_arrival {
    if {![dict exists $arrival $clock]} {
        puts "check_clocks: FAIL, $clock reaches SRAM clock pins but no register"
        incr failures
        continue
    }
    set registers [dict values [dict get $arrival $clock]]
    set values [dict values $times]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set skew [expr {max($latest, [tcl::mathfunc::max {*}$registers]) - min($earliest, [tcl::mathfunc::min {*}$registers])}]
    set verdict ok
    if {$skew > $skew_limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "check_clocks: %s SRAM clock pins %d, %.1f to %.1f ps, skew with the registers %.1f ps, limit %.0f ps %s" \
        $clock [llength $values] $earliest $latest $skew $skew_limit $verdict]
    if {[dict exists $insertion_limit $clock]} {
        set limit [expr {[dict get $insertion_limit $clock] - $insertion_margin}]
        set verdict ok
        if {$latest > $limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "check_clocks: %s SRAM insertion %.1f ps, limit %.1f ps %s" $clock $latest $limit $verdict]
    }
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
        set limit [expr {[dict get $insertion_limit $clock] - $insertion_margin}]
        set verdict ok
        if {$latest > $limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-10s insertion %.1f ps, limit %.1f ps %s" $clock $latest $limit $verdict]
    }
}

# Name the part of the clock network that a pin belongs to
proc clock_pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match "fake*" $master]} {
        return "SRAM clock pin"
    }
    if {[string match "u_clocks.*" [get_name $cell]]} {
        return "root and divider"
    }
    if {[string match "ICG*" $master]} {
        return "clock gate"
    }
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
        return "register clock pin"
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $output]]]} {
            return "rec_clk driver"
        }
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return "tree buffer"
    }
    return other
}

# Judge the slew at every pin of the clock network
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set slew_worst [dict create]
set slew_over [dict create]
set clock_cells [dict create]
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
}
foreach pin $pins {
    if {![sta::is_clock $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set kind [clock_pin_kind $pin]
    if {![dict exists $slew_worst $kind] || $slew > [lindex [dict get $slew_worst $kind] 0]} {
        dict set slew_worst $kind [list $slew [get_full_name $pin]]
    }
    dict incr slew_count $kind
    if {$slew > $slew_limit} {
        dict lappend slew_over $kind [list [get_full_name $pin] $slew]
    }
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        dict set clock_cells [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name]
    }
}
dict for {kind worst} $slew_worst {
    set over [expr {[dict exists $slew_over $kind] ? [llength [dict get $slew_over $kind]] : 0}]
    set verdict [expr {$over ? "FAIL" : "ok"}]
    puts [format "clock slew %-20s %6d pins, worst %6.1f ps at %s, %d over %.1f ps %s" \
        $kind [dict get $slew_count $kind] {*}$worst $over $slew_limit $verdict]
    if {$over} {
        incr failures
        foreach entry [lrange [lsort -real -decreasing -index 1 [dict get $slew_over $kind]] 0 39] {
            puts [format "  %s %.1f ps" {*}$entry]
        }
    }
}
if {![dict size $slew_worst]} {
    puts "check_clocks: FAIL, no pin of the clock network found"
    incr failures
}

# Count the cells that drive the clock network, by master
set masters [dict create]
dict for {cell master} $clock_cells {
    dict incr masters $master
}
puts "check_clocks: [dict size $clock_cells] cells drive the clock network"
dict for {master count} [lsort -stride 2 -index 0 $masters] {
    puts [format "clock cells %-24s %5d" $master $count]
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
