# SSWD ECO: a driver of its own for rec_clk

# Open the released layout from the frozen build; write to the ECO's folder
set stage_input final
set clock_tree_built 1
source flow/scenes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]

# The port's driver: the strongest SLVT buffer of the tree's list. Its slow
# table gives 62 ps of slew into 92 fF from a 10 ps input, where BUFx16f's
# gives 74 ps.
set driver_master BUFx24_ASAP7_75t_SL
set driver_name rec_clk_driver
set filler_prefix ECO_FILLER_
set search_width 40.0

# Find the net that the port shares with the sweep-log SRAMs' leaf buffers,
# and the clk_log leaf net that feeds its buffer. Stop on any other layout,
# since the edit is written for the released one.
set port [$block findBTerm rec_clk]
set shared [$port getNet]
set forward_buffer [$block findInst rec_clk_buffer]
if {$forward_buffer eq "NULL" || [[$forward_buffer findITerm Y] getNet] ne $shared} {
    puts "rec_clk_eco: FAIL rec_clk is not driven by rec_clk_buffer"
    exit 1
}
set sinks [lmap iterm [$shared getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? [[$iterm getInst] getName] : [continue]}
}]
puts "rec_clk_eco: [$shared getName] drives the port and [llength $sinks] cells: [lsort $sinks]"
if {[llength $sinks] != 8 || [llength [lsearch -all -inline -not -glob $sinks macro_clock_buffer_*]]} {
    puts "rec_clk_eco: FAIL expected the eight SRAM leaf buffers on the port net"
    exit 1
}
set trunk [[$forward_buffer findITerm A] getNet]
puts "rec_clk_eco: the port's buffer hangs on [$trunk getName]"
global_route -start_incremental

# Find the run of fillers nearest the pin that is wide enough for the driver,
# within 30 rows of it, and clear only the fillers that the driver covers
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set units [$block getDbUnitsPerMicron]
set driver_width [[$db findMaster $driver_master] getWidth]
set reach_x [expr {int($search_width * $units)}]
set reach_y [expr {int($row_height * 30 * $units)}]
set fillers_near {}
foreach inst [$block getInsts] {
    if {![string match "FILLER*" [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $port_x - $reach_x || abs(([$box yMin] + [$box yMax]) / 2 - $port_y) > $reach_y} continue
    lappend fillers_near [list [$box yMin] [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
}
set best ""
set best_distance 1e18
set run {}
foreach filler [lsort -integer -index 0 [lsort -integer -index 1 $fillers_near]] {
    lassign $filler y x_min x_max
    if {[llength $run] && ([lindex $run end 0] != $y || [lindex $run end 2] != $x_min)} {
        set run {}
    }
    lappend run $filler
    set run_start [lindex $run 0 1]
    if {$x_max - $run_start >= $driver_width} {
        set distance [expr {abs($port_x - $x_max) + abs($port_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [expr {$x_max - $driver_width}] $y [lindex $filler 4]]
        }
    }
}
if {$best eq ""} {
    puts "rec_clk_eco: FAIL no run of fillers near the pin fits $driver_master"
    exit 1
}
lassign $best driver_x driver_y driver_orient
set removed {}
foreach filler $fillers_near {
    lassign $filler y x_min x_max name
    if {$y == $driver_y && $x_max > $driver_x && $x_min < $driver_x + $driver_width} {
        lappend removed $name
        odb::dbInst_destroy [$block findInst $name]
    }
}
puts "rec_clk_eco: [llength $removed] fillers removed: [lsort $removed]"

# Keep every placed cell where it is while the new driver is legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Take the port off the shared net, which keeps the SRAM leaf buffers under a
# name of its own, and give the port its driver off the same leaf net
$shared rename rec_clk_log_macros
$port disconnect
set port_net [odb::dbNet_create $block rec_clk]
$port_net setSigType CLOCK
$port connect $port_net
set driver [odb::dbInst_create $block [$db findMaster $driver_master] $driver_name]
[$driver findITerm A] connect $trunk
[$driver findITerm Y] connect $port_net
$driver setLocation $driver_x $driver_y
$driver setOrient $driver_orient
$driver setPlacementStatus PLACED
$driver setSourceType TIMING
global_connect
detailed_placement
set location [$driver getLocation]
puts [format "rec_clk_eco: %s %s at %.3f %.3f um" $driver_name $driver_master \
    [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]]
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Fill the sites that the driver left free, with the fillers of finish
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix $filler_prefix $fillers
global_connect
set added [lmap inst [$block getInsts] {
    expr {[string match "${filler_prefix}*" [$inst getName]] ? [$inst getName] : [continue]}
}]
puts "rec_clk_eco: [llength $added] fillers added"
if {[catch {check_placement -report_file_name $eco_dir/reports/eco_placement.rpt} message]} {
    puts "rec_clk_eco: FAIL check_placement: $message"
    exit 1
}

# Route again only the three nets whose pins changed, with the layers of the
# routing stage
set_routing_layers -signal M2-M7 -clock M5-M7
foreach net [list $trunk $shared $port_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Report what is left
detailed_route -check_only -output_drc $eco_dir/reports/eco_drc.rpt
set report [open $eco_dir/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "rec_clk_eco: $violations router violations"
set antennas [check_antennas -report_file $eco_dir/reports/eco_antenna.rpt]
puts "rec_clk_eco: $antennas antenna violations"

# List the cells that the ECO added and removed
set file [open $eco_dir/reports/eco_cells.txt w]
puts $file "added $driver_name"
foreach name [lsort $added] {
    puts $file "added $name"
}
foreach name [lsort $removed] {
    puts $file "removed $name"
}
close $file

# Save the stage
write_db $eco_dir/rec_clk_eco.odb
