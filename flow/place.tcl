# SSWD global placement

set stage_input scan_swap
source flow/open.tcl
read_sdc constraints/func.sdc

# Guide units into their regions while the placer spreads the cells, where
# the build's settings name them (placement_guides: a region, west, middle or
# east, and the instance prefixes of its units). An exclusive region holds
# the guided cells inside it and every other cell outside, and is removed
# after global placement, so that legalization and the buffers that repair
# and the clock trees add later are not bound by it. The region edges are
# those of the floorplan check.
set guides {}
if {[info exists placement_guides]} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set field_west [$core xMax]
    foreach inst [$block getInsts] {
        if {[string match u_field.* [$inst getName]] && [[$inst getMaster] isBlock]} {
            set field_west [expr {min($field_west, [[$inst getBBox] xMin])}]
        }
    }
    set edges [dict create west [list [$core xMin] [expr {round([$core xMin] + $west_share * [$core dx])}]] \
        middle [list [expr {round([$core xMin] + $west_share * [$core dx])}] [expr {$field_west - round($pin_channel * $dbu)}]] \
        east [list [expr {$field_west - round($pin_channel * $dbu)}] [$core xMax]]]
    foreach {name units} $placement_guides {
        lassign [dict get $edges $name] west east
        set region [odb::dbRegion_create $block guide_$name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
        set group [odb::dbGroup_create $region guide_$name]
        set members 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            foreach unit $units {
                if {[string match $unit.* [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        lappend guides $region $group
        puts [format "place: %d cells of %s guided into the %s region, %.1f to %.1f um" $members [join $units ", "] $name \
            [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
    }
}

# Guide units to the ends of the decoder channel, where the build's settings
# name them (channel_end_guides: instance prefixes). The channel lies between
# the inner edges of the two posterior columns, less the halo; its ends run
# from the check-message macros at each end to the core's edge. The region is
# inclusive: the guided cells stay inside it, and other cells may join them.
if {[info exists channel_end_guides]} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set posteriors {}
    set checks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match u_decoder.* [$inst getName]]} {
            if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
                lappend posteriors [$inst getBBox]
            } else {
                lappend checks [$inst getBBox]
            }
        }
    }
    set centre_x [expr {[lindex [lsort -integer [lmap box $posteriors {$box xMin}]] end] / 2 + \
        [lindex [lsort -integer [lmap box $posteriors {$box xMax}]] 0] / 2}]
    set channel_west [$core xMin]
    set channel_east [$core xMax]
    foreach box $posteriors {
        if {[$box xMax] <= $centre_x} {
            set channel_west [expr {max($channel_west, [$box xMax])}]
        } else {
            set channel_east [expr {min($channel_east, [$box xMin])}]
        }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set channel_west [expr {$channel_west + $halo}]
    set channel_east [expr {$channel_east - $halo}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set north_bottom [$core yMax]
    set south_top [$core yMin]
    foreach box $checks {
        if {[$box yMin] > $centre_y} {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        } else {
            set south_top [expr {max($south_top, [$box yMax])}]
        }
    }
    set region [odb::dbRegion_create $block guide_channel_ends]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $channel_west $north_bottom $channel_east [$core yMax]
    odb::dbBox_create $region $channel_west [$core yMin] $channel_east $south_top
    set group [odb::dbGroup_create $region guide_channel_ends]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach unit $channel_end_guides {
            if {[string match $unit* [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    lappend guides $region $group
    puts [format "place: %d cells of %s guided to the channel's ends, x %.1f to %.1f um, y to %.1f and from %.1f um" \
        $members [join $channel_end_guides ", "] [expr {double($channel_west) / $dbu}] [expr {double($channel_east) / $dbu}] \
        [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}]]
}

# Spread the cells for timing and routability
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Remove the guides
foreach {region group} $guides {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Save the stage
write_db $build_dir/place.odb
