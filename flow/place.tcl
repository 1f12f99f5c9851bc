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
