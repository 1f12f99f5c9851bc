# SSWD floorplan

set stage_input netlist
source flow/open.tcl
set block [ord::get_db_block]

# Sum the cell area as it will be after the scan swap, for the log
set sync_prefixes [split [string trim [read [open $build_dir/synth/sync_instances.txt]]] "\n"]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Take the core from the fixed die, on whole sites and rows
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {length step name} [list $core_width $site_width sites $core_height $row_height rows] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        puts "floorplan: the core's [format %.3f $length] um is not a whole number of $name"
        exit 1
    }
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
puts [format "floorplan: cells after scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top}

# Find macros by master and unit, in name order
proc find_macros {master unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Put a macro on the site grid and on every eighth row from the fourth, where
# both the rows and the M4 tracks meet its pins (the pins lie 60 nm above the
# macro's edge, the tracks 12 nm above each multiple of 48 nm)
proc place_on_grid {name orientation x y} {
    global core_llx core_lly site_width row_height
    set step [expr {8 * $row_height}]
    set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
    set y [expr {$core_lly + 4 * $row_height + floor(($y - $core_lly - 4 * $row_height) / $step) * $step}]
    place_macro -macro_name $name -orientation $orientation -location [list $x $y] -exact
}

# Give the pitch on that grid of macros stacked with the gap between them
proc stack_pitch {height} {
    global macro_gap row_height
    set step [expr {8 * $row_height}]
    return [expr {ceil(($height + $macro_gap) / $step) * $step}]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

set delay_wide [find_macros fakeregfile_64x64 u_correlator]
set delay_narrow [find_macros fakeregfile_32x46 u_correlator]
set posteriors [find_macros fakeregfile_64x64 u_decoder]
set checks [find_macros fakeregfile_32x46 u_decoder]
set logs [find_macros fakeram7_256x32 u_field]
puts "floorplan: [llength $delay_wide] + [llength $delay_narrow] delay-line, [llength $posteriors] posterior, [llength $checks] check-message, [llength $logs] log macros"

# Derive the region edges: west share for the receiver, log banks set back from the east edge
lassign [macro_size [lindex $logs 0]] log_width log_height
set bank_width [expr {4 * $log_width + 2 * $macro_gap + $pin_channel}]
set bank_x [expr {$core_urx - $log_setback - $bank_width}]
set decoder_east [expr {$bank_x - $pin_channel}]
set decoder_west [expr {$core_llx + $west_share * $core_width}]
puts [format "floorplan: receiver %.1f-%.1f um, decoder %.1f-%.1f um, field %.1f-%.1f um" \
    $core_llx $decoder_west $decoder_west $decoder_east $decoder_east $core_urx]

set partial_blockages {}

# Place the delay lines at the north edge of the receiver, pins facing each other above the correlator
lassign [macro_size [lindex $delay_wide 0]] wide_width wide_height
lassign [macro_size [lindex $delay_narrow 0]] narrow_width narrow_height
set pair_width [expr {$wide_width + $pin_channel + $narrow_width}]
set left_x [expr {($core_llx + $decoder_west - $pair_width) / 2}]
set right_x [expr {$left_x + $wide_width + $pin_channel}]
place_on_grid [lindex $delay_wide 0] MY $left_x [expr {$core_ury - $macro_halo - $wide_height}]
place_on_grid [lindex $delay_narrow 0] R0 $right_x [expr {$core_ury - $macro_halo - $narrow_height}]
lappend partial_blockages [list [expr {$left_x + $wide_width}] [expr {$core_ury - $macro_halo - $wide_height}] \
    $right_x [expr {$core_ury - $macro_halo}]]

# Place the posterior macros as two facing columns of three, pins inward
lassign [macro_size [lindex $posteriors 0]] post_width post_height
set post_pitch [stack_pitch $post_height]
set column_height [expr {2 * $post_pitch + $post_height}]
set column_bottom [expr {$core_lly + 4 * $row_height + ceil(($core_height - $column_height) / 2 / (8 * $row_height)) * 8 * $row_height}]
set west_column_x [expr {$decoder_west + $macro_halo}]
set east_column_x [expr {$decoder_east - $macro_halo - $post_width}]
foreach name $posteriors index {0 1 2 3 4 5} {
    set y [expr {$column_bottom + ($index % 3) * $post_pitch}]
    if {$index < 3} {
        place_on_grid $name MY $west_column_x $y
    } else {
        place_on_grid $name R0 $east_column_x $y
    }
}

# Place the check-message macros back to back at both ends of the channel, pins toward the columns
lassign [macro_size [lindex $checks 0]] check_width check_height
set channel_middle [expr {($west_column_x + $post_width + $east_column_x) / 2}]
set column_top [expr {$column_bottom + $column_height}]
foreach name $checks index {0 1 2 3} {
    set x [expr {$index % 2 ? $channel_middle + $macro_gap / 2 : $channel_middle - $macro_gap / 2 - $check_width}]
    set y [expr {$index < 2 ? $column_top - $check_height : $column_bottom}]
    place_on_grid $name [expr {$index % 2 ? "MY" : "R0"}] $x $y
}

# Place the log banks in the north-east and south-east corners: back-to-back pairs, pins outward
foreach name $logs index {0 1 2 3 4 5 6 7} {
    set slot [expr {$index % 4}]
    set x [expr {$bank_x + $slot * $log_width + ($slot % 2) * $macro_gap + ($slot >= 2 ? $pin_channel + $macro_gap : 0)}]
    set y [expr {$index < 4 ? $core_ury - $macro_halo - $log_height : $core_lly + $macro_halo}]
    place_on_grid $name [expr {$slot % 2 ? "MY" : "R0"}] $x $y
    if {$slot == 2} {
        lappend partial_blockages [list [expr {$x - $pin_channel}] $y $x [expr {$y + $log_height}]]
    }
}

# Fix the macros where they stand
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Cut the rows around the macros by the halo, and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Limit the cell density in the pin channels between facing macros, clear of the end caps
set inset [expr {$macro_halo + 10 * $site_width}]
foreach box $partial_blockages {
    lassign $box x1 y1 x2 y2
    create_blockage -region [list [expr {$x1 + $inset}] $y1 [expr {$x2 - $inset}] $y2] -max_density $pin_channel_density
}

# Place the pins by edge
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_name $port }]
}
if {[info exists pin_order_file]} {
    # Keep the released block's order: each pin at its share of its edge, on
    # the nearest free track
    set file [open $pin_order_file]
    set placed 0
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line edge name layer share width height
        switch $edge {
            left {set location [list 0 [expr {$share * $die_height}]]}
            right {set location [list $die_width [expr {$share * $die_height}]]}
            bottom {set location [list [expr {$share * $die_width}] 0]}
            default {puts "floorplan: no pins expected on the $edge edge"; exit 1}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
        incr placed
    }
    close $file
    if {$placed != [llength [get_ports *]]} {
        puts "floorplan: $placed pins in $pin_order_file for [llength [get_ports *]] ports"
        exit 1
    }
    puts "floorplan: $placed pins placed in the order of $pin_order_file"
} else {
    set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
    set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
    set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.16
}

# Save the stage
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
