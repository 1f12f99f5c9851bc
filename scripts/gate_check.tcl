# Clock-gating check of the correlator's datapath gates on the final layout:
# the setup and hold slack at each gate's enable against the gate's own
# clock, at one mode and corner a session. Reports only; sign-off times the
# same pins with every other endpoint.
#
# Environment: GATE_MODE, GATE_CORNER, GATE_NETLIST, GATE_SPEF, PLATFORM_DIR;
# GATE_PATTERN selects the gates (default *u_datapath_gate*).

set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
set netlist $::env(GATE_NETLIST)
set spef $::env(GATE_SPEF)
set platform $::env(PLATFORM_DIR)
set pattern [expr {[info exists ::env(GATE_PATTERN)] ? $::env(GATE_PATTERN) : "*u_datapath_gate*"}]
foreach input [list $netlist $spef constraints/$mode.sdc] {
    if {![file readable $input]} {
        puts "gate_check: FAIL, cannot read $input"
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

set pins [get_pins -quiet -hierarchical $pattern/ENA]
if {![llength $pins]} {
    set pins [get_pins -quiet $pattern/ENA]
}
if {![llength $pins]} {
    puts "gate_check: FAIL, no gate enable matches $pattern/ENA"
    exit 1
}
puts "gate_check: mode $mode, corner $corner, [llength $pins] gate enables matching $pattern/ENA"
set worst {}
foreach pin $pins {
    foreach {kind flag} {setup max hold min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $flag] 0]
        if {$path eq ""} {
            puts "gate_check: FAIL, no $kind path to [get_full_name $pin]"
            exit 1
        }
        set slack [expr {[get_property $path slack]}]
        puts [format "gate %-5s %8.1f ps  %s from %s" $kind $slack [get_full_name $pin] \
            [get_full_name [get_property $path startpoint]]]
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
}
puts [format "gate_check: worst setup %.1f ps, worst hold %.1f ps" [dict get $worst setup] [dict get $worst hold]]
report_checks -to [lindex $pins 0] -path_delay max -format full_clock_expanded -digits 1
