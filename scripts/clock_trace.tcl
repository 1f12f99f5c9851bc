# Trace a clock's earliest and latest sinks on the final layout: where the
# spread of arrivals comes from, and the clock paths of the least hold slack
# into the SRAMs' data pins. One mode and corner a session.
#
# Environment: TRACE_MODE, TRACE_CORNER, TRACE_CLOCK, TRACE_NETLIST,
# TRACE_SPEF, PLATFORM_DIR; TRACE_COUNT sinks at each end (default 8).

set mode $::env(TRACE_MODE)
set corner $::env(TRACE_CORNER)
set clock_name $::env(TRACE_CLOCK)
set netlist $::env(TRACE_NETLIST)
set spef $::env(TRACE_SPEF)
set platform $::env(PLATFORM_DIR)
set count [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 8}]
foreach input [list $netlist $spef constraints/$mode.sdc] {
    if {![file readable $input]} {
        puts "clock_trace: FAIL, cannot read $input"
        exit 1
    }
}

set kit [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {L R SL} {
    foreach {group issue} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_${issue}.lib*]
    }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design sswd
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "clock_trace: mode $mode, corner $corner, clock $clock_name, netlist $netlist"

# The late arrival of the rising edge at a pin for the traced clock
proc late_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $::clock_name} {
            return $late
        }
    }
    return ""
}

# The clock path to a pin: each cell's input pin back to a port or a cell
# that drives no clock from a clock input
proc clock_path {pin} {
    set path {}
    set current $pin
    for {set step 0} {$step < 40} {incr step} {
        set net [get_nets -of_objects $current]
        set driver ""
        foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_input ""
        foreach input $inputs {
            if {[lsearch {A CLK} [get_property $input lib_pin_name]] >= 0} {
                set clock_input $input
            }
        }
        lappend path [format "%s (%s) %.1f" [get_full_name $driver] $ref [late_arrival $driver]]
        if {$clock_input eq ""} break
        set current $clock_input
    }
    return [lreverse $path]
}

# Every register and SRAM clock pin of the traced clock
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {$drives_clock || [string match "u_clocks.divide_by_*" [get_name $cell]]} continue
    set late [late_arrival $pin]
    if {$late eq ""} continue
    set kind [expr {[string match "fake*" [get_property $cell ref_name]] ? "sram" : "register"}]
    lappend sinks [list $late $kind [get_full_name $pin]]
}
set sinks [lsort -real -index 0 $sinks]
set registers [lsearch -all -inline -index 1 $sinks register]
set srams [lsearch -all -inline -index 1 $sinks sram]
puts [format "clock_trace: %d registers %.1f to %.1f ps, %d SRAM clock pins %.1f to %.1f ps" \
    [llength $registers] [lindex $registers 0 0] [lindex $registers end 0] \
    [llength $srams] [lindex $srams 0 0] [lindex $srams end 0]]

# The spread by the cell two levels above each sink: a branch of the tree
# (TRACE_BRANCHES=0 leaves it out)
set branches [dict create]
if {[info exists ::env(TRACE_BRANCHES)] && !$::env(TRACE_BRANCHES)} {
    set registers_for_branches {}
} else {
    set registers_for_branches $registers
}
foreach sink $registers_for_branches {
    set path [clock_path [get_pins [lindex $sink 2]]]
    set key [lindex [lindex $path end-1] 0]
    dict lappend branches $key [lindex $sink 0]
}
set rows {}
dict for {key times} $branches {
    set times [lsort -real $times]
    lappend rows [list [lindex $times 0] [lindex $times end] [llength $times] $key]
}
puts "clock_trace: branches above the leaf buffers, earliest first: first and last arrival, sinks, branch driver"
foreach row [lsort -real -index 0 $rows] {
    puts [format "branch %8.1f %8.1f %6d  %s" {*}$row]
}

foreach {label list} [list earliest [lrange $registers 0 [expr {$count - 1}]] latest [lrange $registers end-[expr {$count - 1}] end] sram $srams] {
    foreach sink $list {
        puts [format "%s %.1f %s" $label [lindex $sink 0] [lindex $sink 2]]
        foreach step [clock_path [get_pins [lindex $sink 2]]] {
            puts "    $step"
        }
    }
}

# Each SRAM's clock pin against the registers that launch its data, address
# and enables, through at most six cells
proc launch_registers {cell} {
    set queue {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match "*clk*" [get_property $pin lib_pin_name]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend queue [list $net 0]
        }
    }
    set seen {}
    set found {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set source [get_cells -of_objects $driver]
            set clock_pin [get_pins -quiet [get_full_name $source]/CLK]
            if {$clock_pin ne ""} {
                dict set found [get_full_name $clock_pin] 1
                continue
            }
            if {$depth >= 6} continue
            foreach input [get_pins -of_objects $source -filter "direction == input"] {
                set next [get_nets -quiet -of_objects $input]
                if {$next ne ""} {
                    lappend queue [list $next [expr {$depth + 1}]]
                }
            }
        }
    }
    return [dict keys $found]
}
foreach sink $srams {
    set cell [get_cells -of_objects [get_pins [lindex $sink 2]]]
    set times {}
    foreach name [launch_registers $cell] {
        set late [late_arrival [get_pins $name]]
        if {$late ne ""} {
            lappend times $late
        }
    }
    if {![llength $times]} {
        puts [format "launch %s: no launching register found" [lindex $sink 2]]
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "launch %s: pin %.1f ps, %d launching registers %.1f to %.1f ps, mean %.1f ps, pin after mean %.1f ps" \
        [lindex $sink 2] [lindex $sink 0] [llength $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $mean [expr {[lindex $sink 0] - $mean}]]
}
set all_times [lmap sink $registers { lindex $sink 0 }]
puts [format "clock_trace: register mean %.1f ps" [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]]

# The least hold slack into the SRAMs' data and address pins of this clock
set data_pins {}
foreach sink $srams {
    set cell [get_cells -of_objects [get_pins [lindex $sink 2]]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![string match "*clk*" [get_property $pin lib_pin_name]]} {
            lappend data_pins $pin
        }
    }
}
if {[llength $data_pins]} {
    report_checks -path_delay min -to $data_pins -group_path_count 3 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
}
puts "clock_trace: done"
