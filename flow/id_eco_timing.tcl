# SSWD release 2.1: the ECO layout's new paths on an extraction of their wires
#
# Times every path through a load of the ECO's new nets at both corners and
# stops where hold falls under 10 ps, the released layouts' worst hold at FF
# with about 2 ps to spare for sign-off's extraction (ID_HOLD_FLOOR may set
# another floor for a trial).

set stage_input id_eco
set clock_tree_built 1
set corners {slow fast}
source flow/scenes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set eco_dir $::env(ID_BUILD)
set floor [expr {[info exists ::env(ID_HOLD_FLOOR)] && $::env(ID_HOLD_FLOOR) ne "" ? $::env(ID_HOLD_FLOOR) : 10.0}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set loads {}
set file [open $eco_dir/eco/new_loads.txt]
foreach name [split [string trim [read $file]] \n] {
    lappend loads [get_pins $name]
}
close $file
set failed 0
foreach side {min max} {
    set path [lindex [find_timing_paths -path_delay $side -through $loads -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    puts [format "id_eco_timing: worst %s path through the new nets %.1f ps, from %s to %s" \
        [dict get {min hold max setup} $side] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$side eq "min" && $slack < $floor} {
        set failed 1
    }
}
report_worst_slack -max
report_worst_slack -min
if {$failed} {
    puts "id_eco_timing: FAIL a new path holds under $floor ps"
    exit 1
}
