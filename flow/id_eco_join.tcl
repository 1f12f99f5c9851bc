# SSWD release 2.1: the ECO layout, from the edited layout and its routed nets
#
# Reads the joined DEF (scripts/id_join_nets.py), saves it as the ECO stage's
# database and checks its wiring: the router's rules, antennas and opens.

source flow/settings.tcl
set eco_dir $::env(ID_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/eco/joined.def
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}
detailed_route -check_only -output_drc $eco_dir/reports/eco_drc.rpt
set report [open $eco_dir/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $eco_dir/reports/eco_antenna.rpt]
set wiring [check_wiring]
puts "id_eco_join: $violations router violations, $antennas antenna violations, $wiring wiring faults"
if {$violations || $antennas || $wiring} {
    puts "id_eco_join: FAIL the joined layout breaks the router's rules"
    exit 1
}
write_db $eco_dir/id_eco.odb
