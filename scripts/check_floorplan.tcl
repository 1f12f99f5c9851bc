# Floorplan and scan check of the placed design

source flow/settings.tcl
set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place_repair.odb"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_db $checked_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: PASS $name: $text"
    } else {
        puts "check_floorplan: FAIL $name: $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Gather the core, the macros and the cells
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the utilization of the core against its band, and the fixed 3:2 outline
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $core_band low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core (band %.0f%% to %.0f%%, sized for %.0f%%)" [expr {100 * $utilization}] \
        [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target_utilization}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
set fixed [expr {[$die dx] == round($die_width * $dbu) && [$die dy] == round($die_height * $dbu)}]
verdict outline [expr {$fixed && abs($aspect - $die_aspect) < 0.02}] \
    [format "die %.3f x %.3f um (fixed at %.3f x %.3f), aspect %.3f" [um [$die dx]] [um [$die dy]] $die_width $die_height $aspect]

# Check each region's utilization against its band. The west edge of the
# decoder is a share of the core width, its east edge a pin channel west of
# the log banks; a cell counts where its centre lies.
set bank_west [$core xMax]
foreach inst $macros {
    if {[string match u_field.* [$inst getName]]} {
        set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
    }
}
set edges [list [$core xMin] [expr {round([$core xMin] + $west_share * [$core dx])}] \
    [expr {$bank_west - round($pin_channel * $dbu)}] [$core xMax]]
set region_names {west middle east}
foreach region $region_names {
    set filled($region) 0.0
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set index [expr {$centre < [lindex $edges 1] ? 0 : ($centre < [lindex $edges 2] ? 1 : 2)}]
    set region [lindex $region_names $index]
    set filled($region) [expr {$filled($region) + [um [$box dx]] * [um [$box dy]]}]
}
# The bands hold the placement. On a routed layout (CHECK_BANDS=report) the
# tree and repair cells count too, so the shares are printed, not judged.
set judge_bands [expr {![info exists ::env(CHECK_BANDS)] || $::env(CHECK_BANDS) ne "report"}]
foreach region $region_names index {0 1 2} {
    set width [um [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]]
    set share [expr {$filled($region) / ($width * [um [$core dy]])}]
    lassign [dict get $region_bands $region] low high
    set text [format "%.1f%% of %.1f to %.1f um (band %.0f%% to %.0f%%)" [expr {100 * $share}] \
        [um [lindex $edges $index]] [um [lindex $edges [expr {$index + 1}]]] [expr {100 * $low}] [expr {100 * $high}]]
    if {$judge_bands} {
        verdict region_$region [expr {$share >= $low && $share <= $high}] $text
    } else {
        puts "check_floorplan: NOT JUDGED region_$region on the routed layout: $text"
    }
}

# Check that each unit that the build guides into a region at placement lies
# in it: at most 5% of its cells' area with their centre outside
if {[info exists placement_guides]} {
    foreach {region units} $placement_guides {
        set index [lsearch -exact $region_names $region]
        if {$index < 0} {
            verdict guide_$region 0 "no region $region"
            continue
        }
        set west [lindex $edges $index]
        set east [lindex $edges [expr {$index + 1}]]
        foreach unit $units {
            set total 0.0
            set outside 0.0
            foreach inst [$block getInsts] {
                if {![string match $unit.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                set area [expr {[um [$box dx]] * [um [$box dy]]}]
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set total [expr {$total + $area}]
                if {$centre < $west || $centre >= $east} {
                    set outside [expr {$outside + $area}]
                }
            }
            verdict guide_$unit [expr {$total > 0 && $outside <= 0.05 * $total}] \
                [format "%.1f of %.1f um2 outside the %s region (%.1f%%, at most 5%%)" $outside $total $region \
                    [expr {$total > 0 ? 100 * $outside / $total : 100.0}]]
        }
    }
}

# Check each macro: orientation, inside the core, fixed, pins on the M4 tracks
set expected [dict create fakeregfile_64x64 7 fakeregfile_32x46 5 fakeram7_256x32 8]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad "$name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus]"
    }
    if {([$box yMin] + 60 - 12) % 48 != 0} {
        lappend bad "$name has its pins off the M4 tracks"
    }
    dict incr expected [[$inst getMaster] getName] -1
}
dict for {master left} $expected {
    if {$left != 0} {
        lappend bad "[expr {-$left}] more $master than planned"
    }
}
verdict macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "[llength $macros] macros, R0 or MY, fixed, inside the core, pins on tracks"}]

# Check the halos: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo + 1 && [$cell xMin] < [$box xMax] + $halo - 1 &&
            [$cell yMax] > [$box yMin] - $halo + 1 && [$cell yMin] < [$box yMax] + $halo - 1} {
            lappend intruders "[$inst getName] at [$macro getName]"
            break
        }
    }
}
verdict halos [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] cells in halos, such as [lrange $intruders 0 2]" : "no cell within $macro_halo um of a macro"}]

# Check the blockages: partial ones only, between facing macros, none over the decoder channel
set posterior_x {}
foreach inst $macros {
    if {[string match u_decoder.* [$inst getName]] && [[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend posterior_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set channel_west [lindex [lsort -integer $posterior_x] 1]
set channel_east [lindex [lsort -integer $posterior_x] end-1]
set blockage_faults {}
set partial 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} {
        lappend blockage_faults "a full blockage at [um [$box xMin]] [um [$box yMin]]"
    }
    if {[$box xMax] > $channel_west && [$box xMin] < $channel_east} {
        lappend blockage_faults "a blockage in the decoder channel at [um [$box xMin]] [um [$box yMin]]"
    }
    incr partial
}
verdict blockages [expr {![llength $blockage_faults] && $partial == 3}] \
    [expr {[llength $blockage_faults] ? [join $blockage_faults {; }] : "$partial partial blockages at $pin_channel_density%, none in the decoder channel"}]

# Check the pin sides
set misplaced {}
set pins_checked 0
foreach {side patterns} [list left $west_pins right $east_pins bottom $south_pins] {
    foreach pattern $patterns {
        foreach port [$block getBTerms] {
            if {![string match [string map {[ \\[ ] \\]} $pattern] [$port getName]]} {
                continue
            }
            incr pins_checked
            set box [$port getBBox]
            set edge [dict get {left xMin right xMax bottom yMin} $side]
            set limit [expr {$side eq "left" ? [$die xMin] : ($side eq "right" ? [$die xMax] : [$die yMin])}]
            if {[$box $edge] != $limit} {
                lappend misplaced "[$port getName] is not on the $side edge"
            }
        }
    }
}
verdict pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] {; }] : "$pins_checked signal pins, each on its edge"}]

# Check the pin order along each edge against the released block's, where the settings give it
if {[info exists pin_order_file]} {
    set expected [dict create left {} right {} bottom {}]
    set file [open $pin_order_file]
    foreach line [split [read $file] "\n"] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            dict lappend expected [lindex $line 0] [lindex $line 1]
        }
    }
    close $file
    set order_faults {}
    dict for {side names} $expected {
        set found {}
        foreach port [$block getBTerms] {
            if {[lsearch -exact $names [$port getName]] >= 0} {
                set box [$port getBBox]
                lappend found [list [expr {$side eq "bottom" ? [$box xMin] : [$box yMin]}] [$port getName]]
            }
        }
        set placed [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
        if {$placed ne $names} {
            set first [lsearch -exact -not [lmap a $placed b $names {expr {$a eq $b}}] 1]
            lappend order_faults "$side edge: [llength $placed] of [llength $names] pins, first out of order at [lindex $names $first]"
        }
    }
    verdict pin_order [expr {![llength $order_faults]}] [expr {[llength $order_faults] ? [join $order_faults {; }] : "every edge in the order of $pin_order_file"}]
}

# Check the routing layers: signals on M1 to M7 in the settings, supply pins on M9
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $signal_layer_top] getRoutingLevel]
set layer_faults {}
if {$signal_layer_top ne "M7"} {
    lappend layer_faults "signals reach $signal_layer_top"
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$port getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend layer_faults "supply pin [$port getName] on [[$box getTechLayer] getName]"
                }
            } elseif {$level > $top_number} {
                lappend layer_faults "pin [$port getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
            lappend layer_faults "net [$net getName] on [$layer getName]"
            break
        }
    }
}
verdict layers [expr {![llength $layer_faults]}] [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] {; }] : "signals on ${signal_layer_bottom}-$signal_layer_top, supply pins on M9"}]

# Trace each scan chain from its input port to its output port
set tree_roots {u_clocks.u_samp_mux.u_mux clk_samp u_clocks.u_dec_mux.u_mux clk_dec u_clocks.u_log_mux.u_mux clk_log}
proc tree_of {inst} {
    global tree_roots
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict exists $tree_roots [$driver getName]]} {
            return [dict get $tree_roots [$driver getName]]
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Follow a net to the scan input it feeds, through buffers and inverters
proc next_scan_input {net} {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
            return $inst
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    set found [next_scan_input [$out getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

proc reaches_port {net name} {
    foreach port [$net getBTerms] {
        if {[$port getName] eq $name} {
            return 1
        }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [reaches_port [$out getNet] $name]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set sync_prefixes [split [string trim [read [open $build_dir/synth/sync_instances.txt]]] "\n"]
set chain_faults {}
set on_chain [dict create]
set chain 0
set lengths {}
foreach {tree count} $scan_chains {
    set tree_lengths {}
    for {set index 0} {$index < $count} {incr index} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set last ""
        while {$net ne "NULL"} {
            set flop [next_scan_input $net]
            if {$flop eq ""} {
                break
            }
            if {[dict exists $on_chain [$flop getName]]} {
                lappend chain_faults "chain $chain loops at [$flop getName]"
                break
            }
            dict set on_chain [$flop getName] $chain
            if {[tree_of $flop] ne $tree} {
                lappend chain_faults "chain $chain ($tree) holds [$flop getName] of [tree_of $flop]"
            }
            set last $flop
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] scan_out\[$chain\]]} {
            lappend chain_faults "chain $chain does not end at scan_out\[$chain\]"
        } else {
            foreach prefix $sync_prefixes {
                if {[string match "$prefix.stage1*" [$last getName]]} {
                    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
                }
            }
        }
        lappend tree_lengths $length
        lappend lengths $length
        incr chain
    }
    set sorted [lsort -integer $tree_lengths]
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
        lappend chain_faults "chains of $tree differ in length: $tree_lengths"
    }
}
if {$chain != $scan_chain_count} {
    lappend chain_faults "$chain chains, not $scan_chain_count"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend chain_faults "[$inst getName] is on no chain"
        }
    }
}
verdict chains [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [join [lrange $chain_faults 0 4] {; }]" : "$chain chains of $lengths flops, $scan_flops scan flops, each chain inside one tree"}]

# End with the verdict
if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"
