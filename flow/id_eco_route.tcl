# SSWD release 2.1: route the ECO's nets alone
#
# Reads the edited layout with every released net's wiring held as special
# wiring (scripts/id_held_nets.py), so that the router routes only the nets
# whose pins the ECO changed and the new ones, around the released wires. It
# must add no cell; the routed nets' wiring is then joined to the edited
# layout (flow/id_eco_join.tcl).

source flow/settings.tcl
set eco_dir $::env(ID_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/eco/held.def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set open_nets [lmap net [$block getNets] {
    expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
}]
puts "id_eco_route: [llength $open_nets] nets to route"

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
global_route -guide_file $eco_dir/eco/route_guides.txt
detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -no_timing -verbose 1
if {[llength [$block getInsts]] != $cells_before} {
    puts "id_eco_route: FAIL the router changed the cells: [llength [$block getInsts]] for $cells_before"
    exit 1
}
set unrouted [lmap name $open_nets {
    expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}
}]
if {[llength $unrouted]} {
    puts "id_eco_route: FAIL [llength $unrouted] nets left without wiring: [lrange $unrouted 0 4]"
    exit 1
}

# Where violations are left, name the held nets beside them: the next round
# routes them too, so that they can make way
detailed_route -check_only -output_drc $eco_dir/eco/route_check.rpt
set report [open $eco_dir/eco/route_check.rpt]
set text [read $report]
close $report
set violations [regexp -all {violation type} $text]
if {$violations} {
    set make_way {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $make_way} {
            lappend make_way $name
        }
    }
    if {![llength $make_way]} {
        puts "id_eco_route: FAIL $violations violations left, and no held net beside them"
        exit 1
    }
    set file [open $eco_dir/eco/make_way.txt a]
    foreach name $make_way {
        puts $file $name
    }
    close $file
    puts "id_eco_route: MAKE WAY $violations violations left; [llength $make_way] held nets beside them: $make_way"
    exit 3
}
write_def $eco_dir/eco/routed.def
puts "id_eco_route: [llength $open_nets] nets routed, the other nets' wiring held"
