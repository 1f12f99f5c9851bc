# SSWD release 2.1: the ID register, by functional ECO on a released layout
#
# Opens the build's released routed database, stops unless it is the released
# one, and adds the ID register's read path from the synthesized delta of
# eco/id_delta.v beside the APB unit's read-data and pslverr registers: each
# cell in sites near the cells that it joins, in place of the fillers under
# it, with the revision bits on tie cells of their own. It then pads the new
# paths for hold where they need it, fills the sites left free, and takes the
# wires off the released nets whose pins changed. flow/id_eco_route.tcl routes
# those and the new nets alone, flow/id_eco_join.tcl joins their wiring to the
# released wiring and checks the result, and the frozen finish script writes
# the final database, DEF, netlist, parasitics and GDS.

set stage_input final
set clock_tree_built 1
set corners {slow fast}
source flow/scenes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set eco_dir $::env(ID_BUILD)
file mkdir $eco_dir/reports $eco_dir/eco
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $::env(ID_DELTA_TCL)

proc eco_fail {message} {
    puts "id_eco: FAIL $message"
    exit 1
}

# The released layouts, by the hash of the routed DEF that each release wrote
set released {}
set file [open eco/released.txt]
foreach line [split [read $file] \n] {
    if {[llength $line] == 5 && ![string match #* $line]} {
        dict set released [lindex $line 0] [lindex $line 3]
    }
}
close $file
set config $::env(FLOW_CONFIG)
if {![dict exists $released $config]} {
    eco_fail "no released layout is known for the build $config"
}
set expected [dict get $released $config]
set file_hash [lindex [exec sha256sum $build_dir/final/sswd.def] 0]
if {$file_hash ne $expected} {
    eco_fail "$build_dir/final/sswd.def has the hash $file_hash, not the released $config layout's $expected"
}
write_def $eco_dir/base_check.def
set database_hash [lindex [exec sha256sum $eco_dir/base_check.def] 0]
file delete $eco_dir/base_check.def
if {$database_hash ne $expected} {
    eco_fail "$build_dir/$stage_input.odb writes a DEF with the hash $database_hash, not the released $config layout's $expected"
}
puts "id_eco: $build_dir/$stage_input.odb is the released $config layout (DEF $expected)"

# Find the APB unit's registers by name, with their D and QN pins
proc plain {name} {
    return [string map {\\ {}} $name]
}
array set register {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^u_apb\.u_bus\.prdata\[(\d+)\]\$} $name -> bit]} {
        lappend register(prdata\[$bit\]) $inst
    } elseif {[regexp {^u_apb\.u_bus\.(pslverr|accepted|read_request|read_waiting)\$} $name -> base]} {
        lappend register($base) $inst
    } elseif {[regexp {^u_apb\.u_bus\.u_read_acknowledge_sync\.stage2\$} $name]} {
        lappend register(read_acknowledge_seen) $inst
    }
}
set wanted {pslverr accepted read_request read_waiting read_acknowledge_seen}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend wanted prdata\[$bit\]
}
foreach key $wanted {
    if {![info exists register($key)]} {
        eco_fail "the APB unit's register $key is not in the layout"
    }
    if {[llength $register($key)] != 1} {
        eco_fail "the APB unit's register $key matches [llength $register($key)] cells"
    }
    set inst [lindex $register($key) 0]
    set register($key) $inst
    foreach pin {D QN CLK} {
        if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            eco_fail "register $key ([$inst getName]) has no connected pin $pin"
        }
    }
    if {[[$inst getMaster] findMTerm Q] ne "NULL"} {
        eco_fail "register $key ([$inst getName], [[$inst getMaster] getName]) has a Q pin; the delta reads QN"
    }
}

# An input port's net behind its input buffer
proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        eco_fail "no port $port"
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1} {
        eco_fail "port $port drives [llength $loads] cells, not its input buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        eco_fail "port $port drives [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
    }
    return [[$buffer findITerm Y] getNet]
}

# The delta's ports on the layout's nets
set bypass [$block findInst u_resets.u_pclk_sync.u_bypass]
if {$bypass eq "NULL"} {
    eco_fail "the pclk reset synchronizer's bypass u_resets.u_pclk_sync.u_bypass is not in the layout"
}
set port_map [dict create rst_pclk [[$bypass findITerm Y] getNet]]
for {set bit 0} {$bit < 11} {incr bit} {
    dict set port_map word\[$bit\] [port_net $block paddr\[[expr {$bit + 2}]\]]
}
dict set port_map psel [port_net $block psel]
dict set port_map pwrite [port_net $block pwrite]
foreach {port key} {accepted_n accepted read_request_n read_request read_waiting_n read_waiting
                    read_acknowledge_seen_n read_acknowledge_seen} {
    dict set port_map $port [[$register($key) findITerm QN] getNet]
}
for {set bit 0} {$bit < 20} {incr bit} {
    dict set port_map prdata_d\[$bit\] [[$register(prdata\[$bit\]) findITerm D] getNet]
}
dict set port_map pslverr_d [[$register(pslverr) findITerm D] getNet]

# Outputs that the delta changes, each on a new net into its register's D pin
set changed {}
foreach port $eco_ports {
    lassign $port name direction
    if {$direction ne "output"} {
        continue
    }
    set same [lsearch -exact -inline -index 0 $eco_assigns $name]
    if {$same ne ""} {
        if {[lindex $same 1] ne [string map {_next _d} $name]} {
            eco_fail "the delta joins $name to [lindex $same 1]"
        }
        continue
    }
    regexp {^(prdata|pslverr)_next(\[\d+\])?$} $name -> base index
    lappend changed [list $name $base$index]
}

# Tie cells for the revision bits
set revision [dict get {sswd 0x21 sswd42 0x21} $config]
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
puts [format "id_eco: %d cells of the delta, %d registers changed, revision 0x%02X" \
    [llength $eco_cells] [llength $changed] $revision]

# Fillers near the APB unit's registers, as runs of abutting sites by row
set register_boxes [lmap key $wanted {$register($key) getBBox}]
set area_x_min [tcl::mathfunc::min {*}[lmap box $register_boxes {$box xMin}]]
set area_x_max [tcl::mathfunc::max {*}[lmap box $register_boxes {$box xMax}]]
set area_y_min [tcl::mathfunc::min {*}[lmap box $register_boxes {$box yMin}]]
set area_y_max [tcl::mathfunc::max {*}[lmap box $register_boxes {$box yMax}]]
set reach [expr {int(25.0 * $units)}]
set fillers {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $area_x_min - $reach || [$box xMin] > $area_x_max + $reach
        || [$box yMax] < $area_y_min - $reach || [$box yMin] > $area_y_max + $reach} {
        continue
    }
    lappend fillers [list [$box yMin] [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
}
set fillers [lsort -integer -index 0 [lsort -integer -index 1 $fillers]]
set removed {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Place a new cell on the run of fillers nearest to a point, removing the
# fillers under it; the cell keeps the row's orientation and the site grid
proc place_on_fillers {inst x y} {
    global fillers removed block site_width
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_distance 1e18
    set run_start ""
    set run_end ""
    set run_y ""
    foreach filler [concat $fillers [list {-1 -1 -1 {} {}}]] {
        lassign $filler filler_y x_min x_max name orient
        if {$run_start ne "" && ($filler_y != $run_y || $x_min != $run_end)} {
            if {$run_end - $run_start >= $width} {
                set site_x [expr {min(max($x - $width / 2, $run_start), $run_end - $width)}]
                set site_x [expr {$run_start + (($site_x - $run_start) / $site_width) * $site_width}]
                set distance [expr {abs($site_x + $width / 2 - $x) + abs($run_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $site_x $run_y $run_orient]
                }
            }
            set run_start ""
        }
        if {$run_start eq ""} {
            set run_start $x_min
            set run_y $filler_y
            set run_orient $orient
        }
        set run_end $x_max
    }
    if {$best eq ""} {
        eco_fail "no run of fillers fits [$inst getName]"
    }
    lassign $best site_x site_y orient
    set kept {}
    foreach filler $fillers {
        lassign $filler filler_y x_min x_max name
        if {$filler_y == $site_y && $x_max > $site_x && $x_min < $site_x + $width} {
            lappend removed $name
            odb::dbInst_destroy [$block findInst $name]
        } else {
            lappend kept $filler
        }
    }
    set fillers $kept
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    return $best_distance
}

# Create the delta's cells and nets. Internal nets get the cells' prefix.
set prefix u_apb.u_bus.id_eco
set new_insts {}
set new_nets {}
proc eco_net {name} {
    global port_map block prefix new_nets
    if {[dict exists $port_map $name]} {
        return [dict get $port_map $name]
    }
    set net [odb::dbNet_create $block ${prefix}_net$name]
    dict set port_map $name $net
    lappend new_nets $net
    return $net
}
# The changed outputs' new nets, before the cells that drive them
foreach pair $changed {
    lassign $pair name key
    set net [odb::dbNet_create $block ${prefix}_[string map {[ _ ] {}} $key]]
    dict set port_map $name $net
    lappend new_nets $net
}
# Revision bits: each on a tie cell of its own, the other value beside it
set ties {}
for {set bit 0} {$bit < 8} {incr bit} {
    set value [expr {($revision >> $bit) & 1}]
    set net [odb::dbNet_create $block ${prefix}_revision_$bit]
    dict set port_map revision\[$bit\] $net
    lappend new_nets $net
    set used [odb::dbInst_create $block [$db findMaster [expr {$value ? $tie_high : $tie_low}]] ${prefix}_revision_tie_$bit]
    set spare [odb::dbInst_create $block [$db findMaster [expr {$value ? $tie_low : $tie_high}]] ${prefix}_revision_spare_$bit]
    [$used findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend new_insts $used $spare
    lappend ties [list $bit $used $spare $net]
}
set cell_insts {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}$name]
    if {$inst eq "NULL"} {
        eco_fail "cannot create ${prefix}$name of $master"
    }
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend new_insts $inst
    lappend cell_insts $inst
}
# Move each changed register's D pin to its new net; the released net now
# ends at the delta's cell
set rerouted {}
foreach pair $changed {
    lassign $pair name key
    set d_pin [$register($key) findITerm D]
    set old_net [$d_pin getNet]
    $d_pin disconnect
    $d_pin connect [dict get $port_map $name]
    lappend rerouted $old_net
}
foreach port $eco_ports {
    lassign $port name direction
    if {$direction eq "input" && ![regexp {^(revision|prdata_d|pslverr_d)} $name]} {
        set net [dict get $port_map $name]
        if {[lsearch -exact $rerouted $net] < 0} {
            lappend rerouted $net
        }
    }
}
foreach net $rerouted {
    if {[lsearch -exact $new_nets $net] >= 0} {
        eco_fail "[$net getName] is both new and released"
    }
}

# Place each cell near the cells that it joins: the mean of the released
# cells on its nets, else of the registers that the delta changes
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set changed_centre_x 0
set changed_centre_y 0
foreach pair $changed {
    lassign [inst_centre $register([lindex $pair 1])] x y
    set changed_centre_x [expr {$changed_centre_x + $x / double([llength $changed])}]
    set changed_centre_y [expr {$changed_centre_y + $y / double([llength $changed])}]
}
set placed_distance 0
set new_set [lmap inst $new_insts {$inst getName}]
foreach inst $cell_insts {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[lsearch -exact $new_set [$other_inst getName]] < 0} {
                lappend points [inst_centre $other_inst]
            }
        }
    }
    if {[llength $points] == 0} {
        set points [list [list $changed_centre_x $changed_centre_y]]
    }
    set x [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set distance [place_on_fillers $inst $x $y]
    set placed_distance [expr {max($placed_distance, $distance)}]
}
# Each pair of revision ties beside the cell that reads the bit
foreach tie $ties {
    lassign $tie bit used spare net
    set readers [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $readers] != 1} {
        eco_fail "revision bit $bit is read by [llength $readers] cells of the delta"
    }
    lassign [inst_centre [lindex $readers 0]] x y
    place_on_fillers $used $x $y
    lassign [inst_centre $used] x y
    place_on_fillers $spare $x $y
}
puts [format "id_eco: %d cells placed, the farthest %.2f um from its aim; %d fillers removed" \
    [llength $new_insts] [expr {$placed_distance / double($units)}] [llength $removed]]
global_connect

# Hold: time the new paths on placement estimates at the fast corner, and pad
# a new net with a delay cell beside its loads where the paths through it end
# under the aim, 20 ps unless ID_HOLD_AIM sets another for a trial. Only the
# delta's nets take delay cells.
set hold_aim [expr {[info exists ::env(ID_HOLD_AIM)] && $::env(ID_HOLD_AIM) ne "" ? $::env(ID_HOLD_AIM) : 20.0}]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
estimate_parasitics -placement
set padded {}
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
    set worst_net ""
    set worst_slack 1e9
    foreach net $new_nets {
        set net_name [$net getName]
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $loads] == 0} {
            continue
        }
        set pins [lmap iterm $loads {get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set path [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack]
        if {[llength $path] == 0} {
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_net $net
            set worst_pins $pins
        }
    }
    puts [format "id_eco: hold round %d, worst new path %.1f ps at FF through %s" $round $worst_slack \
        [expr {$worst_net eq "" ? "none" : [$worst_net getName]}]]
    if {$worst_net eq "" || $worst_slack >= $hold_aim} {
        break
    }
    set need [expr {$hold_aim - $worst_slack}]
    set cell [lindex $delay_cells [expr {min(3, int($need / 12.0))}]]
    lassign [inst_centre [[lindex [$worst_net getITerms] 0] getInst]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $worst_pins \
        -buffer_name ${prefix}_hold$delay_count -net_name ${prefix}_hold_net$delay_count]
    if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
    }
    set buffer_inst [$block findInst $buffer_name]
    place_on_fillers $buffer_inst $x $y
    lappend new_insts $buffer_inst
    lappend new_nets [[$buffer_inst findITerm Y] getNet]
    incr delay_count
    estimate_parasitics -placement
}
if {$worst_slack < $hold_aim} {
    eco_fail [format "hold of the new paths at FF is %.1f ps after %d delay cells, under the aim of %.1f ps" \
        $worst_slack $delay_count $hold_aim]
}
puts "id_eco: $delay_count delay cells on the new nets"

# Fill the sites that the new cells left free, and check the placement
set filler_masters {}
foreach flavour $flavours {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
set added_fillers [lmap inst [$block getInsts] {
    expr {[string match ECO_FILLER_* [$inst getName]] ? [$inst getName] : [continue]}
}]
puts "id_eco: [llength $added_fillers] fillers added"
if {[catch {check_placement -report_file_name $eco_dir/reports/eco_placement.rpt} message]} {
    eco_fail "check_placement: $message"
}

# Take the wires off the nets whose pins changed: the released nets that
# gained or lost a pin. They and the new nets are routed in a session of their
# own (flow/id_eco_route.tcl), with every other net's wiring held.
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set touched [concat $rerouted $new_nets]
puts "id_eco: [llength $touched] nets to route: [llength $rerouted] released, [llength $new_nets] new"

# List what the ECO added, removed and routes, and the new nets' loads, by
# which the routed layout's new paths are timed
set file [open $eco_dir/reports/eco_cells.txt w]
foreach inst $new_insts {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort $added_fillers] {
    puts $file "added $name"
}
foreach name [lsort $removed] {
    puts $file "removed $name"
}
foreach net $touched {
    puts $file "routed [$net getName]"
}
close $file
set file [open $eco_dir/eco/touched_nets.txt w]
foreach net $touched {
    puts $file [$net getName]
}
close $file
set file [open $eco_dir/eco/new_loads.txt w]
foreach net $new_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            puts $file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
close $file

# Save the edited layout
write_db $eco_dir/id_eco_edit.odb
write_def $eco_dir/eco/edited.def
