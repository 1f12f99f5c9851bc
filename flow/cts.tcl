# SSWD clock trees

set stage_input place_repair
source flow/scenes.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Clock cells: SLVT buffers from BUFx4f up. With LVT buffers the clk_dec tree
# ended 424 ps after the port, over its 420 ps limit, because it starts
# behind the divider; SLVT took 35 ps off it for under 1% of the cells.
set clock_buffers [lmap size {BUFx24 BUFx16f BUFx12f BUFx8 BUFx6f BUFx4f} { string cat $size _ASAP7_75t_SL }]
set root_buffer BUFx24_ASAP7_75t_SL
set port_buffer BUFx6f_ASAP7_75t_L
set split_buffer BUFx12f_ASAP7_75t_L
set clock_gate ICGx4_ASAP7_75t_L
set delay_cells [lmap size {BUFx2 BUFx3 BUFx4 HB1xp67 HB2xp67 HB3xp67 HB4xp67} { string cat $size _ASAP7_75t_L }]
set tree_skew 30
set balance_tolerance 8
set samp_insertion_limit 350
set insertion_margin 15

proc pin_net {instance pin} {
    return [[[ord::get_db_block] findInst $instance] findITerm $pin]
}

proc net_of {instance pin} {
    return [[pin_net $instance $pin] getNet]
}

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Return the mean of the early and late arrival of a rising clock edge at a
# pin, in ps, or nothing if that clock does not reach it
proc arrival_at {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Return the mean and the latest arrival of each synchronous clock at the slow
# corner, over an even sample of about 600 of all registers. The sample is
# drawn from a list that holds the SRAM clock pins as well, since the timer's
# is_macro property does not mark the kit's SRAMs; those pins are skipped,
# and the sample stays the one that release 1.2 was built with.
proc tree_means {} {
    estimate_parasitics -placement
    set entries [lsort -index 0 [lmap pin [all_registers -edge_triggered -clock_pins] {
        expr {[get_property [$pin instance] is_macro] ? [continue] :
            [list [get_full_name $pin] [string match "fake*" [get_property [$pin instance] ref_name]]]}
    }]]
    set step [expr {max(1, [llength $entries] / 600)}]
    set times {}
    for {set index 0} {$index < [llength $entries]} {incr index $step} {
        lassign [lindex $entries $index] pin sram
        if {$sram} continue
        foreach clock {clk_samp clk_dec clk_log} {
            set arrival [arrival_at $pin $clock slow]
            if {$arrival ne ""} {
                dict lappend times $clock $arrival
            }
        }
    }
    set means {}
    foreach clock {clk_samp clk_dec clk_log} {
        set values [dict get $times $clock]
        dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set spread $clock [expr {[tcl::mathfunc::max {*}$values] - [dict get $means $clock]}]
    }
    set ::tree_spread $spread
    return $means
}

# Return the cells from a divider flop to a mux input: the flop and the
# inverters or buffers that synthesis put after its QN
proc source_chain {mux_pin} {
    set chain {}
    set iterm $mux_pin
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst]
        if {[[$inst getMaster] isSequential]} {
            return $chain
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL" || [llength $chain] > 4} {
            error "cts: the path into [[$mux_pin getInst] getName] is no divider flop with inverters"
        }
    }
}

# Buffer the data inputs, which placement left meeting logic directly, and
# keep port buffers through every repair
set_opt_config -keep_port_buffers 1
buffer_ports -inputs

# Buffer the outputs that a flop or gate drives directly, such as the last
# flop of a scan chain; rec_clk gets its own driver below
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getName] eq "rec_clk"} continue
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
    set name [regsub -all {[][]} [$port getName] _]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -buffer_name ${name}port -net_name ${name}driven
}

# Place the root beside the clk_samp pin: divider flops and the cells after
# them, bypass muxes and their select inverters, so that the port net and the
# divider outputs stay short
set pin_box [[$block findBTerm clk_samp] getBBox]
set root_x [expr {[$pin_box xMax] + 4000}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_location [list [expr {($root_x + 1000) / 1000.0}] [expr {$root_y / 1000.0}]]
set root_cells {}
set divider_nets {}
foreach mux {u_samp_mux u_dec_mux u_log_mux} {
    lappend root_cells [$block findInst u_clocks.$mux.u_mux] [$block findInst u_clocks.$mux.u_select_inverter]
}
foreach mux {u_dec_mux u_log_mux} {
    set chain [source_chain [pin_net u_clocks.$mux.u_mux A1]]
    lappend root_cells {*}$chain
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend divider_nets [$iterm getNet]
            }
        }
    }
}
foreach inst $root_cells {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
}

# Where the build's settings ask (root_selects_on_port), hang the select pins
# of the root's muxes and select inverters on the test_mode port's net again.
# Placement repair buffers that net, which case analysis holds, as a tree
# built where the muxes then stood; moved to the root, they can end at the far
# end of one of its nets, whose slew repair does not see under case analysis
# (sswd_compact: 137 um from an INVx1, 574 ps at sign-off). The port's net is
# buffered again below (repair_design -case_ports) with the root among its
# loads.
if {[info exists root_selects_on_port] && $root_selects_on_port} {
    set select_port_net [[$block findBTerm test_mode] getNet]
    set select_pins 0
    foreach mux {u_samp_mux u_dec_mux u_log_mux} {
        foreach {inst pin} [list u_clocks.$mux.u_mux B2 u_clocks.$mux.u_select_inverter A] {
            set iterm [pin_net $inst $pin]
            if {[$iterm getNet] ne $select_port_net} {
                $iterm disconnect
                $iterm connect $select_port_net
                incr select_pins
            }
        }
    }
    puts "cts: $select_pins select pins of the root hung on the test_mode port's net"
}

# Make the three multiplexers LVT alike, and the divider flops and their
# inverters SLVT, because every divided tree carries the divider's delay;
# four cells weigh nothing in the SLVT share
foreach inst $root_cells {
    set flavour [expr {[string match "u_clocks.u_*_mux.*" [$inst getName]] ? "L" : "SL"}]
    set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavour"]
    $inst swapMaster [$db findMaster $master]
}

# Buffer the loads of the divider nets that lie off the clock path, such as
# the phase counter, which stays where its loads are
foreach net $divider_nets {
    set far_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [lsearch $root_cells [$iterm getInst]] >= 0} continue
        lappend far_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[llength $far_loads]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $far_loads -buffer_name divider_fanout \
            -net_name divider_loads -location $root_location
    }
}
detailed_placement

# Buffer the clk_samp port at its pin, so the port drives one cell and the
# root's loads get a sharp edge
set port_net [[$block findBTerm clk_samp] getNet]
insert_buffer -buffer_cell $port_buffer -net $port_net -buffer_name clk_samp_port -net_name clk_samp_root \
    -location [list [expr {[$pin_box xMax] / 1000.0 + 1.0}] [expr {$root_y / 1000.0}]]
detailed_placement

# Keep the divider flops at the root of the clk_samp tree, ahead of every
# tree buffer: the tree is built behind a root buffer of its own, and the
# mux output drives only that buffer and the two divider flops
set samp_root [net_of u_clocks.u_samp_mux.u_mux Y]
set tree_loads {}
foreach iterm [$samp_root getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match "u_clocks.divide_by_*" [[$iterm getInst] getName]]} continue
    lappend tree_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set tree_load $iterm
}
insert_buffer -buffer_cell $split_buffer -load_pins $tree_loads -buffer_name clk_samp_tree_root \
    -net_name clk_samp_tree_root -location $root_location
set samp_tree_buffer [[[$tree_load getNet] getFirstOutput] getInst]
set samp_tree_net [[$samp_tree_buffer findITerm Y] getNet]
puts "cts: [llength $tree_loads] clk_samp loads behind [$samp_tree_buffer getName], the divider on the mux output"
detailed_placement

# Return the worst slow-corner slew, in ps, at the loads of a net
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Size a clock driver up its ladder until the slew at its loads is within
# the aim; return the slew reached
proc size_for_slew {inst ladder aim} {
    set net [[lindex [lmap term [$inst getITerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }] 0] getNet]
    estimate_parasitics -placement
    set slew [net_slew $net]
    set step [lsearch $ladder [[$inst getMaster] getName]]
    while {$slew > $aim && $step < [llength $ladder] - 1} {
        incr step
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
        estimate_parasitics -placement
        set slew [net_slew $net]
    }
    return $slew
}

# Aim the clock slew 15 ps inside the 60 ps limit of the constraints, which
# leaves room for the routed wires. The tree builder takes its own leaf aim
# from that limit (46.2 ps, in its log).
set slew_aim 45.0

# An SRAM's feed net runs from one delay cell to the SRAM's leaf buffer beside
# its pins; a build's settings may give that net an aim of its own
if {![info exists feed_slew_aim]} {
    set feed_slew_aim $slew_aim
}
set buffer_ladder [lmap size {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} { string cat $size _ASAP7_75t_SL }]
set gate_ladder {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}
set macro_buffer BUFx16f_ASAP7_75t_SL

# Delay the test branch into the clk_dec and clk_log muxes by the clk_samp mux
# and the divider's clock-to-output, so that each tree starts alike in both
# modes. Cells are added while they bring the two inputs closer.
set test_inputs [list u_clocks.u_dec_mux.u_mux/B1 u_clocks.u_log_mux.u_mux/B1]
proc divider_mismatch {} {
    estimate_parasitics -placement
    return [expr {[arrival_at u_clocks.u_dec_mux.u_mux/A1 clk_samp slow] \
        - [arrival_at u_clocks.u_dec_mux.u_mux/B1 clk_samp slow]}]
}
set mismatch [divider_mismatch]
puts [format "cts: the divided clocks leave the divider %.1f ps after the test branch" $mismatch]
for {set stage 0} {$stage < 6} {incr stage} {
    set best_cell ""
    set best_mismatch $mismatch
    foreach cell $delay_cells {
        begin_trial
        insert_buffer -buffer_cell $cell -load_pins $test_inputs -buffer_name clock_match -net_name clock_matched \
            -location $root_location
        set trial [divider_mismatch]
        set slew [net_slew [net_of u_clocks.u_dec_mux.u_mux B1]]
        end_trial -undo
        if {abs($trial) < abs($best_mismatch) && $slew <= $slew_aim} {
            set best_cell $cell
            set best_mismatch $trial
        }
    }
    if {$best_cell eq ""} break
    insert_buffer -buffer_cell $best_cell -load_pins $test_inputs -buffer_name clock_match -net_name clock_matched \
        -location $root_location
    set mismatch $best_mismatch
    puts [format "cts: %s added to the test branch, %.1f ps left" $best_cell $mismatch]
}
detailed_placement

# Take the macros' clock pins off the nets: the tree builder would put them on
# a macro tree of their own, clocked well ahead of the registers. Each pin
# keeps its net as an object, since the clk_log root is renamed below and
# rec_clk becomes a new net.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off for the tree"

# Take rec_clk off the clk_log root, which bears the port's name; the port is
# driven from the tree's east end later
set forward_port [$block findBTerm rec_clk]
set log_root [net_of u_clocks.u_log_mux.u_mux Y]
$forward_port disconnect
if {[$log_root getName] eq "rec_clk"} {
    $log_root rename clk_log_root
}
set forward_net [odb::dbNet_create $block rec_clk]
$forward_port connect $forward_net

# Give scan_en a buffer tree; case analysis holds it, so repair leaves it alone otherwise
set scan_enable [[$block findBTerm scan_en] getNet]
puts "cts: scan_en drives [llength [$scan_enable getITerms]] pins"
repair_design -case_ports

# Where the build's settings ask (held_net_wire_length), repair the nets that
# case analysis holds constant as well, which repair otherwise leaves with all
# their loads: the test-mode selects of the clock muxes and of the reset
# synchronizers' bypasses, which run across the die from one driver. Their
# slew on a long wire is read far lower here than sign-off reads it (190
# against 574 ps over 137 um from an INVx1), so this call also cuts every
# wire longer than the given length. The cases of the constraints (func:
# test_mode and scan_en 0; shift: test_mode 1) are lifted for this one call
# and set again after it.
if {[info exists held_net_wire_length]} {
    set_mode func
    unset_case_analysis [get_ports {test_mode scan_en}]
    set_mode shift
    unset_case_analysis [get_ports test_mode]
    set_mode func
    repair_design -case_ports -max_wire_length $held_net_wire_length
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_mode shift
    set_case_analysis 1 [get_ports test_mode]
    set_mode func
}

# Price and route the trunks on M5 to M7, whose wires are the fastest
set_routing_layers -signal M2-M7 -clock M5-M7

# Split a list of {iterm x y} into 2^levels groups of nearby pins, by halving
# at the median along the longer side each time
proc split_by_place {pins levels} {
    if {$levels == 0 || [llength $pins] < 2} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 $half-1] [expr {$levels - 1}]] \
        [split_by_place [lrange $sorted $half end] [expr {$levels - 1}]]]
}

# Copy the clock gates that drive more than gate_sinks registers, each copy
# with the same inputs and a group of nearby registers. One gate of the layer
# buffer drives about 6,000 flops, and its tree alone would take four levels
# behind the gate and set the insertion delay of clk_dec.
set gate_sinks 400
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins [list $iterm {*}[location_of $iterm]]
        }
    }
    if {[llength $pins] <= $gate_sinks} continue
    set levels [expr {int(ceil(log(double([llength $pins]) / $gate_sinks) / log(2)))}]
    set groups [split_by_place $pins $levels]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [$gated getName]_copy$index]
        [$copy findITerm GCLK] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach pin [lindex $groups $index] {
            lassign $pin iterm x y
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength [lindex $groups $index]]
        $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $copy setPlacementStatus PLACED
    }
    set xs [lmap pin [lindex $groups 0] { lindex $pin 1 }]
    set ys [lmap pin [lindex $groups 0] { lindex $pin 2 }]
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    puts "cts: [$inst getName] drives [llength $pins] pins, split over [llength $groups] copies"
}
detailed_placement


# Return the nets of a tree, root first, as pairs of net and the count of
# register clock pins on it. The walk passes buffers and inverters but no
# clock gate, so a macro or rec_clk fed from one of these nets is never gated:
# rec_clk stopped in the gate-level workload when it was fed behind a gate of
# the field unit.
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $name]} {
                foreach term [[$iterm getInst] getITerms] {
                    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
                        lappend queue [$term getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        lappend nets [list $net $registers]
    }
    return $nets
}

# Return the leaf net, one that clocks registers, whose driver is nearest to a
# point
proc nearest_leaf {root x y} {
    set best ""
    set best_distance 1e18
    foreach entry [tree_nets $root] {
        lassign $entry net registers
        set driver [$net getFirstOutput]
        if {!$registers || $driver eq "NULL"} continue
        lassign [location_of $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Split the loads of a tree net between its driver and a copy of it, placed
# amid the second half and fed from the driver's own inputs, so that the
# split adds no level to the branch (slew_split_clone). A buffer inserted
# below the driver instead adds one, about 27 ps at SS, and the branches that
# took one ended sswd_compact's clk_dec tree, 59.7 ps of skew (run record
# sswd_lp).
proc clone_driver {inst net} {
    set block [ord::get_db_block]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins [list $iterm {*}[location_of $iterm]]
        }
    }
    lassign [split_by_place $pins 1] first second
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} {
            [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
        }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    foreach term [$copy getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            $term connect $copy_net
        }
    }
    foreach {group target} [list $first $inst $second $copy] {
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign $pin iterm x y
            if {$target eq $copy} {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $target setPlacementStatus PLACED
    }
}

# Size up the driver of every net of the trees below the roots whose loads
# see more slew than the aim at the slow corner. A net that the strongest
# cell cannot drive within the aim has its loads split between two new
# buffers, each placed amid its half, or with slew_split_clone between the
# driver and a copy of it.
proc tighten_slews {roots} {
    set db [ord::get_db]
    estimate_parasitics -placement
    set changes 0
    foreach root $roots {
        foreach entry [tree_nets $root] {
            set net [lindex $entry 0]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [net_slew $net] <= $::slew_aim} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match "u_clocks.*" [$inst getName]]} continue
            if {[string match "ICG*" $master]} {
                set ladder $::gate_ladder
            } elseif {[string match "BUF*" $master]} {
                set ladder $::buffer_ladder
                set flavoured [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
                if {[lsearch $ladder $master] < 0 && [lsearch $ladder $flavoured] >= 0} {
                    $inst swapMaster [$db findMaster $flavoured]
                }
            } else {
                continue
            }
            if {[lsearch $ladder [[$inst getMaster] getName]] < 0} continue
            set before [net_slew $net]
            set after [size_for_slew $inst $ladder $::slew_aim]
            incr changes
            # A copy loads the driver's input net with a second input: not
            # where a port drives that net, whose slew the constraints' driving
            # cell sets (the pclk port reached 75 ps with two root buffers)
            set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm getIoType }] INPUT]]
            set from_port 0
            foreach term [$inst getITerms] {
                if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]]} {
                    set from_port 1
                }
            }
            if {$after > $::slew_aim && [info exists ::slew_split_clone] && $::slew_split_clone && $loads > 1 && !$from_port} {
                clone_driver $inst $net
                estimate_parasitics -placement
                set after [net_slew $net]
                puts [format "cts: %s %s, slew %.1f ps, loads split with a copy of the driver, %.1f ps" \
                    [$inst getName] [[$inst getMaster] getName] $before $after]
            } elseif {$after > $::slew_aim} {
                set pins {}
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] eq "INPUT"} {
                        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[location_of $iterm]]
                    }
                }
                foreach group [split_by_place $pins 1] {
                    set xs [lmap pin $group { lindex $pin 1 }]
                    set ys [lmap pin $group { lindex $pin 2 }]
                    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}] \
                        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]]
                    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [lmap pin $group { lindex $pin 0 }] \
                        -buffer_name slew_split -net_name slew_split -location $location
                }
                estimate_parasitics -placement
                set after [net_slew $net]
                puts [format "cts: %s %s, slew %.1f ps, loads split over two buffers, %.1f ps" \
                    [$inst getName] [[$inst getMaster] getName] $before $after]
            } else {
                puts [format "cts: %s %s to %s, slew %.1f to %.1f ps" [$inst getName] $master \
                    [[$inst getMaster] getName] $before $after]
            }
        }
    }
    return $changes
}

# Build the trees behind the clock gates first, on ICGx4 LVT gates, which
# cut about 15 ps from every gated branch. The trees from the three mux
# outputs and the pclk port then take each gate as a sink with the delay of
# its own tree, so gated and free branches are balanced; listed in one call,
# gated branches would come on top of the free ones.
set tree_nets [list [$samp_tree_net getName] [[net_of u_clocks.u_dec_mux.u_mux Y] getName] \
    [$log_root getName] [[[$block findBTerm pclk] getNet] getName]]
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
        $inst swapMaster [$db findMaster $clock_gate]
    }
}
puts "cts: [llength $gated_nets] clock gates"
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew $tree_skew -apply_ndr half
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $root_buffer \
    -max_skew $tree_skew -apply_ndr half
set tree_roots [lmap name [concat $tree_nets $gated_nets] { $block findNet $name }]
set ::clock_tree_built 1

# Build a leaf net for an SRAM's leaf buffer: try the four nets of its tree
# within feed_chain_reach whose arrival with one delay cell (about 25 ps)
# comes nearest the aim, each by its own wire and through each delay cell,
# the cell placed either beside the SRAM or beside the net's driver, where it
# drives the long wire itself with a sharp edge, and keep the pairing whose arrival at the buffer's input lies nearest the
# aim, within feed_tolerance; stop trying once one lies within 3 ps. Stop
# with an error where none lies within the tolerance.
proc build_feed {buffer root clock target x y inst_name best_name best_arrival} {
    set input [$buffer findITerm A]
    set input_pin [$buffer getName]/A

    # Time the tree without the leaf buffer, which loads the net that the
    # first search gave it, and all of the tree when that net is the root
    $input disconnect
    estimate_parasitics -placement
    set candidates {}
    foreach candidate [tree_nets $root] {
        set net [lindex $candidate 0]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lsearch $::macro_leaves $net] >= 0 || [string match "macro_feed*" [$net getName]]} continue
        lassign [location_of $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance > $::feed_chain_reach} continue
        set arrival [arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName] $clock slow]
        if {$arrival eq "" || $arrival > $target + $::feed_tolerance} continue
        lappend candidates [list [expr {abs($target - 25.0 - $arrival) + $::feed_cost * $distance}] $net $arrival]
    }
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set best ""
    set closest ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
        if {$best ne "" && [lindex $best 0] <= 3.0} break
        lassign $candidate score net arrival
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lassign [location_of [$net getFirstOutput]] driver_x driver_y
        set driver_location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]
        set trials [list [list "" "" [arrival_at $input_pin $clock slow] 0.0]]
        foreach cell $::feed_chain_cells {
            foreach {side place} [list SRAM $location feed $driver_location] {
                begin_trial
                insert_buffer -buffer_cell $cell -load_pins [list $input_pin] -buffer_name macro_feed -net_name macro_feed \
                    -location $place
                estimate_parasitics -placement
                lappend trials [list $cell $side [arrival_at $input_pin $clock slow] [net_slew [$input getNet]]]
                end_trial -undo
            }
        }
        puts [format "cts: %s, try %s (%.1f ps): %s" $inst_name [$net getName] $arrival [join [lmap trial $trials {
            lassign $trial cell side reached slew
            expr {$cell eq "" ? "wire $reached" : [format "%s at the %s %s / %.1f" $cell $side $reached $slew]}
        }] ", "]]
        foreach trial $trials {
            lassign $trial cell side reached slew
            if {$reached eq ""} continue
            set error [expr {abs($reached - $target)}]
            if {$closest eq "" || $error < [lindex $closest 0]} {
                set closest [list $error $net $arrival $cell $side $reached]
            }
            if {$error <= $::feed_tolerance && $slew <= $::feed_slew_aim && ($best eq "" || $error < [lindex $best 0])} {
                set best [list $error $net $arrival $cell $side $reached]
            }
        }
    }
    if {$best eq ""} {
        set detail "no net of the tree within reach"
        if {$closest ne ""} {
            lassign $closest error net arrival cell side reached
            set detail [format "the nearest leaf, from %s (%.1f ps) through %s, reaches %.1f ps" [$net getName] $arrival \
                [expr {$cell eq "" ? "its wire alone" : "$cell at the $side"}] $reached]
        }
        error [format "cts: no feed within %.1f ps of the aim for %s: best %s at %s ps, aim %.1f ps; %s" \
            $::feed_tolerance $inst_name $best_name $best_arrival $target $detail]
    }
    lassign $best error net arrival cell side
    $input disconnect
    $input connect $net
    if {$cell ne ""} {
        lassign [location_of [$net getFirstOutput]] driver_x driver_y
        set place [expr {$side eq "SRAM" ? $location : [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]}]
        insert_buffer -buffer_cell $cell -load_pins [list $input_pin] -buffer_name macro_feed -net_name macro_feed \
            -location $place
    }
    estimate_parasitics -placement
    set reached [arrival_at $input_pin $clock slow]
    puts [format "cts: %s on a leaf built from %s (%.1f ps) through %s, %.1f ps at its buffer, aim %.1f ps" \
        $inst_name [$net getName] $arrival [expr {$cell eq "" ? "its wire alone" : "$cell at the $side"}] $reached $target]
}

# Hang each SRAM on its register tree: a leaf buffer of its own beside its
# clock pins, fed from the net of that tree whose arrival, with the buffer's
# delay, comes nearest the mean of the tree's registers. Nets far from the pin
# cost 0.3 ps a micron, for the wire that the feed adds to them. A feed must
# arrive within feed_tolerance of its aim. Where no net near the SRAM does,
# the script builds a leaf net for it from a net of the tree within 160 um,
# by its wire alone or through one delay cell (build_feed). Where that fails
# too, it stops and names the SRAM, its best feed and that feed's estimate.
set means [tree_means]
set buffer_delay [expr {[info exists macro_buffer_delay] ? $macro_buffer_delay : 30.0}]

# Return the mean arrival at the slow corner of the registers whose outputs
# reach an SRAM's data, address and enable pins through at most six cells,
# and their count, or nothing where none is found (sram_launch_aim). Hold at
# an SRAM's write data is set by its clock pin against these registers, not
# against the tree's mean.
proc launch_arrival {inst_name clock} {
    set block [ord::get_db_block]
    set queue {}
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [string match "*clk*" [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        lappend queue [list [$iterm getNet] 0]
    }
    set seen {}
    set registers {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
            dict set registers [$cell getName] 1
            continue
        }
        if {$depth >= 6} continue
        foreach term [$cell getITerms] {
            if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                lappend queue [list [$term getNet] [expr {$depth + 1}]]
            }
        }
    }
    set times {}
    foreach name [dict keys $registers] {
        set arrival [arrival_at $name/CLK $clock slow]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
set feed_reach 80000
set feed_cost 0.0003
set feed_tolerance 10.0
if {![info exists feed_chain_reach]} {
    set feed_chain_reach 160000
}
if {![info exists feed_chain_cells]} {
    set feed_chain_cells [concat $delay_cells BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL]
}
set macro_leaves {}
set macro_index 0
set macro_hangs {}
set macro_groups {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    dict lappend macro_groups [list [[$iterm getInst] getName] $net] $iterm
}
dict for {key iterms} $macro_groups {
    lassign $key inst_name root
    lassign [location_of [lindex $iterms 0]] x y
    set root_driver [$root getFirstOutput]
    set clock ""
    foreach name {clk_log clk_dec clk_samp} {
        if {[arrival_at [[$root_driver getInst] getName]/[[$root_driver getMTerm] getName] $name slow] ne ""} {
            set clock $name
            break
        }
    }
    if {$clock eq ""} {
        error "cts: no synchronous clock reaches the clock net of $inst_name"
    }
    set target [expr {[dict get $means $clock] - $buffer_delay}]
    if {[info exists sram_launch_aim] && $sram_launch_aim} {
        set launch [launch_arrival $inst_name $clock]
        if {$launch ne ""} {
            puts [format "cts: %s aimed at its %d launching registers, %.1f ps, against the tree's mean %.1f ps" \
                $inst_name [lindex $launch 1] [lindex $launch 0] [dict get $means $clock]]
            set target [expr {[lindex $launch 0] - $buffer_delay}]
        }
    }
    set feed ""
    set best_score 1e18
    foreach candidate [tree_nets $root] {
        set net [lindex $candidate 0]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lsearch $macro_leaves $net] >= 0 || [string match "macro_feed*" [$net getName]]} continue
        lassign [location_of $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance > $feed_reach && $net ne $root} continue
        set arrival [arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName] $clock slow]
        if {$arrival eq ""} continue
        set score [expr {abs($arrival - $target) + $feed_cost * $distance}]
        if {$score < $best_score} {
            set feed $net
            set best_score $score
            set feed_arrival $arrival
        }
    }
    if {$feed eq ""} {
        set feed $root
        set feed_arrival ""
    }
    set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] macro_clock_buffer_$macro_index]
    set leaf [odb::dbNet_create $block macro_clock_$macro_index]
    $leaf setSigType CLOCK
    lappend macro_leaves $leaf
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach iterm $iterms {
        $iterm connect $leaf
    }

    # Stand the buffer outside the macro, on its pin side
    set box [[$block findInst $inst_name] getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 4000}]
    } else {
        set x [expr {[$box xMax] + 4000}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set slew [size_for_slew $buffer $buffer_ladder $slew_aim]
    puts [format "cts: %s on %s, fed from %s (%s ps, aim %.1f ps), %s, %.1f ps of slew" $inst_name $clock \
        [$feed getName] $feed_arrival $target [[$buffer getMaster] getName] $slew]
    if {$feed_arrival eq "" || abs($feed_arrival - $target) > $feed_tolerance} {
        build_feed $buffer $root $clock $target $x $y $inst_name [$feed getName] $feed_arrival
    }
    lappend macro_hangs [list $buffer $root $clock $x $y $inst_name $iterms]
    incr macro_index
}
puts "cts: $macro_index macros hung on their register trees"

# Drive rec_clk from the clk_log tree near the east edge, as a branch of the
# leaf net nearest the pin, by a buffer of its own that no other sink shares
set port_box [$forward_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set forward_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] rec_clk_driver]
set forward_feed [nearest_leaf $log_root $port_x $port_y]
[$forward_buffer findITerm A] connect $forward_feed
[$forward_buffer findITerm Y] connect $forward_net
$forward_buffer setLocation [expr {$port_x - 3000}] $port_y
$forward_buffer setPlacementStatus PLACED
puts "cts: rec_clk driven by [$forward_buffer getName], fed from [$forward_feed getName]"
detailed_placement

# Hold the slew of the trees to the aim, the gated branches included. This
# waits for the trees from the roots, which set the input slew of every gate.
tighten_slews $tree_roots
detailed_placement

# Balance the three synchronous trees at the registers: delay the root of the
# earliest tree until all means lie within the tolerance. clk_samp has the
# tighter insertion limit, so it is raised no further than its limit less its
# own spread and a margin; skew at its crossings then stays well inside 80 ps.
for {set round 0} {$round < 12} {incr round} {
    set means [tree_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set samp_cap [expr {$samp_insertion_limit - $insertion_margin - [dict get $::tree_spread clk_samp]}]
    set candidates {}
    dict for {clock mean} $means {
        set target [expr {$clock eq "clk_samp" ? min($latest, $samp_cap) : $latest}]
        if {$target - $mean > $balance_tolerance} {
            lappend candidates [list $clock $mean $target]
        }
    }
    puts [format "cts: round %d, means %s, clk_samp held under %.1f ps" $round $means $samp_cap]
    if {![llength $candidates]} break
    lassign [lindex [lsort -real -index 1 $candidates] 0] earliest mean target
    if {$earliest eq "clk_samp"} {
        set root_net [[$samp_tree_buffer findITerm Y] getNet]
    } else {
        set mux [dict get {clk_dec u_dec_mux clk_log u_log_mux} $earliest]
        set root_net [net_of u_clocks.$mux.u_mux Y]
    }
    set best_cell ""
    set best_error [expr {$target - $mean}]
    foreach cell $delay_cells {
        begin_trial
        insert_buffer -buffer_cell $cell -net $root_net -buffer_name ${earliest}_balance -net_name ${earliest}_balanced
        set trial [dict get [tree_means] $earliest]
        set slew [net_slew $root_net]
        foreach load [$root_net getITerms] {
            set balance [$load getInst]
            if {[string match "${earliest}_balance*" [$balance getName]]} {
                set slew [expr {max($slew, [net_slew [[$balance findITerm Y] getNet]])}]
            }
        }
        end_trial -undo
        set error [expr {abs($target - $trial)}]
        if {$error < $best_error && $trial <= $target + $balance_tolerance / 2 && $slew <= $slew_aim} {
            set best_cell $cell
            set best_error $error
        }
    }

    # Where no delay cell on clk_samp's root net keeps the slew aim, because
    # the tree's first buffer lies far from the root buffer, delay the root
    # buffer's input instead, which is a short net
    if {$best_cell eq "" && $earliest eq "clk_samp"} {
        set root_input [$samp_tree_buffer getName]/A
        foreach cell $delay_cells {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins [list $root_input] -buffer_name clk_samp_balance \
                -net_name clk_samp_balanced
            set trial [dict get [tree_means] clk_samp]
            set slew [net_slew [[$samp_tree_buffer findITerm A] getNet]]
            end_trial -undo
            set error [expr {abs($target - $trial)}]
            if {$error < $best_error && $trial <= $target + $balance_tolerance / 2 && $slew <= $slew_aim} {
                set best_cell $cell
                set best_error $error
            }
        }
        if {$best_cell ne ""} {
            insert_buffer -buffer_cell $best_cell -load_pins [list $root_input] -buffer_name clk_samp_balance \
                -net_name clk_samp_balanced
            puts "cts: clk_samp delayed by $best_cell ahead of [$samp_tree_buffer getName]"
            detailed_placement
            continue
        }
    }
    if {$best_cell eq ""} break
    insert_buffer -buffer_cell $best_cell -net $root_net -buffer_name ${earliest}_balance -net_name ${earliest}_balanced
    detailed_placement
}

# Feed an SRAM again where its clock pins now pass its clock's insertion
# limit less the clock check's 10 ps margin at SS: legalization can move its
# leaf buffer away from the pins, and the slew step can then split its net,
# both after its feed was chosen. The new aim puts the pins at the mean of
# the tree's registers.
set sram_limits {clk_samp 350.0 clk_dec 420.0 clk_log 420.0}
set sram_margin 10.0
set means [tree_means]
foreach hang $macro_hangs {
    lassign $hang buffer root clock x y inst_name iterms
    set latest ""
    foreach iterm $iterms {
        set arrival [arrival_at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock slow]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    set limit [expr {[dict get $sram_limits $clock] - $sram_margin}]
    if {$latest eq "" || $latest <= $limit} continue
    set input [arrival_at [$buffer getName]/A $clock slow]
    set target [expr {$input - ($latest - [dict get $means $clock])}]
    puts [format "cts: %s clock pins at %.1f ps, over %.1f ps; fed again, aim %.1f ps at its buffer" $inst_name $latest $limit $target]
    set feed [[$buffer findITerm A] getNet]
    build_feed $buffer $root $clock $target $x $y $inst_name [$feed getName] $input
    detailed_placement
}

# Read the constraints again, now against the built tree
foreach mode $modes {
    read_sdc -mode $mode $constraints_dir/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
repair_clock_tree -max_skew $tree_skew

# Repair setup, then hold, in every scene
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement

# Delay the scan outputs and det_strobe until their output hold in scan shift
# at the fast corner is met from the mean arrival of the shift clock's
# registers, which the port budget takes as its reference. The timer counts
# from one reference register's early or late arrival instead, and its
# common-path credit differs from sign-off's, so its own hold slack here
# cannot be trusted for these ports.
set port_hold_margin 15.0
set hold_uncertainty 10.0
set_mode shift
set shift_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk_samp] shift_fast]]
proc port_hold {port mean} {
    with_output_to_variable text [list report_arrival -scene shift_fast -digits 3 [get_ports $port]]
    set early {}
    foreach {match time} [regexp -all -inline {\(clk_samp \^\) [rf] (-?[0-9.]+):} $text] {
        lappend early $time
    }
    if {![llength $early]} {
        return ""
    }
    return [expr {[tcl::mathfunc::min {*}$early] - $mean - $::hold_uncertainty}]
}
set hold_ports [concat det_strobe [lmap port [get_ports {scan_out[*]}] { get_full_name $port }]]
foreach port $hold_ports {
    set slack [port_hold $port $shift_mean]
    if {$slack eq ""} {
        puts "cts: $port is not timed on clk_samp in scan shift"
        continue
    }
    set port_buffer [[[$block findBTerm $port] getNet] getFirstOutput]
    set added {}
    while {$slack < $port_hold_margin && [llength $added] < 4} {
        set best_cell [lindex $delay_cells end]
        foreach cell $delay_cells {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins [list [[$port_buffer getInst] getName]/A] \
                -buffer_name port_hold -net_name port_held
            set trial [port_hold $port $shift_mean]
            end_trial -undo
            if {$trial >= $port_hold_margin} {
                set best_cell $cell
                break
            }
        }
        insert_buffer -buffer_cell $best_cell -load_pins [list [[$port_buffer getInst] getName]/A] \
            -buffer_name port_hold -net_name port_held
        lappend added $best_cell
        set slack [port_hold $port $shift_mean]
    }
    if {[llength $added]} {
        puts [format "cts: %s shift hold %.1f ps from the mean %.1f ps after %s" $port $slack $shift_mean $added]
    }
}
set_mode func
detailed_placement
# The clock-gate copies hang loads far from the scan_en tree that repair
# built before them. Where a clock gate's SE pin still sees more than 240 ps
# at SS in scan shift, where scan_en switches (three quarters of the kit's
# 320 ps limit, since routing adds to it), scan_en is repaired again.
proc scan_enable_slew {} {
    set_mode shift
    estimate_parasitics -placement
    set worst 0.0
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set_mode func
    return $worst
}
set scan_enable_limit 240.0
set slew [scan_enable_slew]
if {$slew > $scan_enable_limit} {
    repair_design -case_ports
    detailed_placement
    puts [format "cts: clock gate SE pins at %.1f ps in scan shift, over %.1f ps; scan_en repaired again, %.1f ps" \
        $slew $scan_enable_limit [scan_enable_slew]]
}
if {[catch {check_placement} message]} {
    puts "cts: check_placement failed: $message"
}

# Report the trees and the slack
file mkdir $build_dir/reports
report_clock_latency > $build_dir/reports/cts_latency.rpt
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_checks -path_delay max -format end -group_path_count 20 > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -format end -group_path_count 20 > $build_dir/reports/cts_hold.rpt
puts "cts: means [tree_means]"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Save the stage
write_db $build_dir/cts.odb
