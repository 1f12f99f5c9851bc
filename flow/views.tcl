# SSWD hand-off views, one mode at one corner a session

set stage_input final
set view_mode $::env(VIEW_MODE)
set modes [list $view_mode]
set corners [list $::env(VIEW_CORNER)]
set clock_tree_built 1
set constraints_dir $::env(VIEW_SDC_DIR)
source flow/scenes.tcl
set corner [lindex $corners 0]
set scene [expr {$view_mode eq "func" ? $corner : "${view_mode}_$corner"}]
set_mode $view_mode
set_propagated_clock [all_clocks]
set view_dir $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
file mkdir $view_dir

# Time the final layout on its own extraction
read_spef $build_dir/final/sswd.spef

# Write the mode's constraints once, from the slow session, before the arc
# below changes the port conditions
if {$corner eq "slow"} {
    write_sdc -mode $view_mode $view_dir/${view_name}_$view_mode.sdc
    puts "views: wrote $view_dir/${view_name}_$view_mode.sdc"
}

# Write the abstract once
if {$corner eq "slow" && $view_mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$view_name.lef
    puts "views: wrote $view_dir/$view_name.lef"
}

# Write the timing model with the timer set as sign-off's
source $::env(VIEW_TIMER)
set model_name ${view_name}_${view_mode}_$corner
set model $view_dir/$model_name.lib
write_timing_model -scene $scene -library_name $model_name $model
set file [open $model]
set text [read $file]
close $file

# Give the model its corner's conditions from the kit. In shift mode the
# writer labels every corner with typical ones, though it times the right one.
set kit_lib [lindex $corner_libs($corner) 0]
set file [open $kit_lib rb]
if {[string match *.gz $kit_lib]} {
    zlib push gunzip $file
}
set header [read $file 20000]
close $file
foreach name {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\m$name : (\[-0-9.\]+)" $header -> value($name)]} {
        puts "views: FAIL no $name in $kit_lib"
        exit 1
    }
    regsub "\\m$name : \[^;\]*;" $text "$name : $value($name);" text
}
regsub {voltage_map\("VDD", [^)]*\)} $text "voltage_map(\"VDD\", $value(nom_voltage))" text

# Measure rec_clk's arc where the writer left none. In the functional mode
# the clock leaves the divider flop, and the writer gives a clock behind a
# register no arc, so a top could not place its edges. The arc counts from
# the clk_samp edge that starts each rec_clk edge, at nominal delay like the
# writer's arcs, so that the top's derates apply to it.
set pin_start [string first "    pin(\"rec_clk\") \{" $text]
set pin_end [string first "\n    \}\n" $text $pin_start]
if {$pin_start < 0 || $pin_end < 0} {
    puts "views: FAIL rec_clk is not a pin of $model"
    exit 1
}
if {[string first "timing()" [string range $text $pin_start $pin_end]] < 0} {
    set transitions {0 20 40 80 160 320}
    set loads {0.5 5 10 20 40 80 160}
    set port [get_ports rec_clk]

    # Index the load by the pin's own capacitance plus the port load, as the
    # writer does, since a top's timer counts the pin into the net
    if {![regexp {\n      capacitance : ([0-9.]+);} [string range $text $pin_start $pin_end] -> pin_load]} {
        puts "views: FAIL rec_clk has no capacitance in $model"
        exit 1
    }
    set fall_edge [expr {[lindex [[get_clocks rec_clk] waveform] 1] * 1e12}]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach side {late early} {
        foreach name {rise fall rise_slew fall_slew} {
            set table($side,$name) {}
        }
    }
    foreach transition $transitions {
        set_input_transition $transition [get_ports clk_samp]
        foreach side {late early} {
            foreach name {rise fall} {
                set row($side,$name) {}
            }
        }
        foreach load $loads {
            set_load $load $port
            foreach side {late early} limit {max min} {
                lappend row($side,rise) [format %.2f [get_property $port arrival_${limit}_rise]]
                lappend row($side,fall) [format %.2f [expr {[get_property $port arrival_${limit}_fall] - $fall_edge}]]
                if {$transition == 0} {
                    lappend table($side,rise_slew) [format %.2f [get_property $port slew_${limit}_rise]]
                    lappend table($side,fall_slew) [format %.2f [get_property $port slew_${limit}_fall]]
                }
            }
        }
        foreach side {late early} {
            foreach name {rise fall} {
                lappend table($side,$name) "\"[join $row($side,$name) ,]\""
            }
        }
    }

    # Write the late arc, then the early one under an sdf_cond as the writer does
    set arcs ""
    foreach side {late early} {
        append arcs "      timing() \{\n        related_pin : \"clk_samp\";\n        timing_type : rising_edge;\n"
        if {$side eq "early"} {
            append arcs "        sdf_cond : \"1'b1\";\n"
        }
        foreach {name template} {rise sswd_forwarded_clock rise_slew sswd_forwarded_slew fall sswd_forwarded_clock fall_slew sswd_forwarded_slew} {
            set group [dict get {rise cell_rise fall cell_fall rise_slew rise_transition fall_slew fall_transition} $name]
            set values [expr {[string match *slew $name] ? "\"[join $table($side,$name) ,]\"" : [join $table($side,$name) ",\\\n "]}]
            append arcs "        $group\($template\) \{\n values($values);\n        \}\n"
        }
        append arcs "      \}\n"
    }
    set templates "  lu_table_template(sswd_forwarded_clock) \{\n    variable_1 : input_net_transition;\n"
    append templates "    variable_2 : total_output_net_capacitance;\n    index_1(\"[join $transitions ,]\");\n"
    set total_loads [lmap load $loads {format %.4f [expr {$load + $pin_load}]}]
    append templates "    index_2(\"[join $total_loads ,]\");\n  \}\n"
    append templates "  lu_table_template(sswd_forwarded_slew) \{\n    variable_1 : total_output_net_capacitance;\n"
    append templates "    index_1(\"[join $total_loads ,]\");\n  \}\n"
    set text [string replace $text $pin_end $pin_end "\n$arcs"]
    set cell_start [string first "\n  cell (" $text]
    set text [string replace $text $cell_start $cell_start "\n$templates"]
    puts "views: rec_clk arc from clk_samp, [lindex [split [string trim [lindex $table(late,rise) 0] \"] ,] 2] ps late rise at [lindex $loads 2] fF"
}

# Put the specification's load limit on rec_clk in place of the driver's
# own. A top's timer counts the pin's capacitance into the net, so the
# limit is written with it added.
source flow/rec_clk_limit.tcl
set pin_start [string first "    pin(\"rec_clk\") \{" $text]
set pin_end [string first "\n    \}\n" $text $pin_start]
set pin_text [string range $text $pin_start $pin_end]
if {![regexp {capacitive_load_unit ?\(([0-9.]+), ?(ff|pf)\)} [string tolower $text] -> unit_count unit_name]
        || ![regexp {\n      capacitance : ([0-9.]+);} $pin_text -> pin_load]} {
    puts "views: FAIL no capacitance unit, or no capacitance on rec_clk, in $model"
    exit 1
}
set unit_ff [expr {$unit_count * ($unit_name eq "pf" ? 1000.0 : 1.0)}]
set pin_limit [format %.4f [expr {$rec_clk_max_load / $unit_ff + $pin_load}]]
set limit_line "      max_capacitance : $pin_limit;"
if {![regsub {\n      max_capacitance : [^;]*;} $pin_text "\n$limit_line" pin_text]} {
    regsub {\n      capacitance : [^;]*;} $pin_text "&\n$limit_line" pin_text
}
set text [string replace $text $pin_start $pin_end $pin_text]
puts "views: rec_clk max_capacitance $pin_limit, $rec_clk_max_load fF beyond the pin"
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: wrote $model at $value(nom_voltage) V and $value(nom_temperature) C"
