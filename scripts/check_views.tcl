# Hand-off views read back against the flat block

set view_dir $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
set role $::env(CHECK_ROLE)
set out_dir $::env(CHECK_OUT)
set platform $::env(PLATFORM_DIR)
set view_modes {func shift}
set view_corners {slow typical fast}
set clock_ports {clk_samp pclk}
set forwarded_clock rec_clk
set failures 0
file mkdir $out_dir

# Allowed difference between a model and the flat block: 8 ps for the two
# timers' cell delays, which differ by up to a tenth of one cell on a port
# path, and 1% of the figure for table interpolation
set tolerance_ps 8.0
set tolerance_share 0.01

# Loads on rec_clk that a chip may add, over the range that the models cover
set forwarded_loads {10 25 50 100}

# Read the load limit on rec_clk that every model must carry
if {![file readable flow/rec_clk_limit.tcl]} {
    puts "check_views: FAIL missing: flow/rec_clk_limit.tcl"
    exit 1
}
source flow/rec_clk_limit.tcl

proc verdict {name ok text} {
    global failures
    if {$ok} {
        puts "check_views: PASS $name: $text"
    } else {
        puts "check_views: FAIL $name: $text"
        incr failures
    }
}

proc finish {} {
    global failures role
    if {$failures} {
        puts "check_views: $role: $failures failed"
        exit 1
    }
    puts "check_views: $role: all passed"
    exit 0
}

# Stop at the first input that is not there
proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "check_views: FAIL missing: $path"
        exit 1
    }
    return $path
}

proc read_text {path} {
    set file [open [need $path]]
    set text [read $file]
    close $file
    return $text
}

proc format_ps {value} {
    return [format %+.2f $value]
}

# Ports of the netlist header: width of each port, direction of each bit
proc netlist_ports {netlist} {
    set widths {}
    set bits {}
    set file [open [need $netlist]]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set widths $name 0
                dict set bits $name $direction
            } else {
                dict set widths $name [expr {abs($msb - $lsb) + 1}]
                for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
                    dict set bits "$name\[$index\]" $direction
                }
            }
        } elseif {[dict size $widths] && [regexp {^\s*(wire|assign)\M} $line]} {
            break
        }
    }
    close $file
    if {![dict size $widths]} {
        puts "check_views: FAIL netlist: no port declarations in $netlist"
        exit 1
    }
    return [list $widths $bits]
}

# Statements of a written SDC, continuation lines joined, comments left out
proc sdc_statements {path} {
    set statements {}
    set pending ""
    foreach line [split [read_text $path] \n] {
        if {$pending eq "" && ([regexp {^\s*#} $line] || [string trim $line] eq "")} {
            continue
        }
        if {[string index $line end] eq "\\"} {
            append pending [string range $line 0 end-1] " "
            continue
        }
        append pending $line
        lappend statements [string trim $pending]
        set pending ""
    }
    return $statements
}

# Each clock of the SDC with the port clock that it comes from, and the clocks
# that are defined on inner pins
proc clock_roots {statements} {
    set defined_at {}
    set source_of {}
    set divisor_of {}
    set inner {}
    foreach statement $statements {
        if {[regexp {^create_clock .*-name (\S+) .*\[get_ports \{(\S+)\}\]$} $statement -> name port]} {
            dict set defined_at "ports $port" $name
            dict set source_of $name ""
        } elseif {[regexp {^create_generated_clock -name (\S+) .*-source \[get_(ports|pins) \{(\S+)\}\] -divide_by (\d+) \[get_(ports|pins) \{(\S+)\}\]$} \
                $statement -> name source_kind source divisor target_kind target]} {
            dict set defined_at "$target_kind $target" $name
            dict set source_of $name "$source_kind $source"
            dict set divisor_of $name $divisor
            if {$source_kind eq "pins" || $target_kind eq "pins"} {
                lappend inner $name
            }
        } elseif {[regexp {^create_(generated_)?clock} $statement]} {
            puts "check_views: FAIL sdc: unparsed clock: $statement"
            exit 1
        }
    }
    set roots {}
    set divisors {}
    dict for {name source} $source_of {
        set root $name
        set divisor 1
        for {set step 0} {[dict get $source_of $root] ne ""} {incr step} {
            if {$step > 8 || ![dict exists $defined_at [dict get $source_of $root]]} {
                puts "check_views: FAIL sdc: no port clock behind $name"
                exit 1
            }
            set divisor [expr {$divisor * [dict get $divisor_of $root]}]
            set root [dict get $defined_at [dict get $source_of $root]]
        }
        dict set roots $name $root
        dict set divisors $name $divisor
    }
    return [list $roots $inner $divisors]
}

# Ports that case analysis holds constant
proc constant_ports {statements} {
    set ports {}
    foreach statement $statements {
        if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $statement -> port]} {
            lappend ports $port
        } elseif {[regexp {^set_case_analysis} $statement]} {
            puts "check_views: FAIL sdc: unparsed case analysis: $statement"
            exit 1
        }
    }
    return $ports
}

# The port clocks that each port's delays count from
proc delay_clocks {statements roots} {
    global forwarded_clock
    set clocks {}
    set forwarded {}
    foreach statement $statements {
        if {![regexp {^set_(input|output)_delay} $statement]} continue
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $statement -> clock port]} {
            puts "check_views: FAIL sdc: unparsed port delay: $statement"
            exit 1
        }
        set root [dict get $roots $clock]
        if {![dict exists $clocks $port] || $root ni [dict get $clocks $port]} {
            dict lappend clocks $port $root
        }
        if {$clock eq $forwarded_clock} {
            dict set forwarded $port 1
        }
    }
    return [list $clocks [dict keys $forwarded]]
}

# Apply the SDC without its port delays, clock uncertainty and path
# exceptions, which the comparison replaces or leaves to the top. The model
# session also leaves out what names inner pins, kit cells or inner clocks.
proc apply_environment {statements inner_clocks session} {
    set kept 0
    set left {}
    foreach statement $statements {
        set command [lindex [split $statement] 0]
        if {$command in {set_input_delay set_output_delay set_clock_uncertainty set_max_delay set_min_delay
                set_false_path set_multicycle_path set_clock_groups}} {
            dict incr left $command
            continue
        }
        if {$command ni {current_design create_clock create_generated_clock set_propagated_clock set_case_analysis
                set_timing_derate set_load set_driving_cell set_input_transition set_max_transition
                set_max_capacitance set_max_fanout set_clock_transition set_clock_latency}} {
            puts "check_views: FAIL sdc: unknown statement: $statement"
            exit 1
        }
        if {$session eq "model"} {
            set inner [expr {$command eq "current_design" || [regexp {get_pins|get_lib_cells} $statement]}]
            foreach clock $inner_clocks {
                if {[string first "get_clocks \{$clock\}" $statement] >= 0 || [string match "* $clock" $statement]
                        || [regexp "\\-name $clock\\M" $statement]} {
                    set inner 1
                }
            }
            if {$inner} {
                dict incr left "$command (inner)"
                continue
            }
        }
        uplevel #0 $statement
        incr kept
    }
    puts "check_views: $session session: $kept statements of the SDC applied, left out: [join [lmap {name count} $left {string cat "$name $count"}] {, }]"
}

# Add a port's worst setup and hold slack to a table, unless it has no path
proc read_slacks {table_name port clock} {
    upvar 1 $table_name table
    set pin [sta::get_port_pin [get_ports $port]]
    foreach delay {max min} {
        set slack [get_property $pin slack_$delay]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set table [list $port $delay $clock] $slack
        }
    }
}

# Name the forwarded clock on the wrapper's pin, with the multicycle paths
# of its divided relation. OpenSTA's exception commands parse the text of
# every calling command as a list, so these stand in a proc of plain lines.
proc name_forwarded_clock {bits forwarded root divisor} {
    global forwarded_clock
    set outputs {}
    set inputs {}
    foreach port $forwarded {
        if {[dict get $bits $port] eq "output"} {
            lappend outputs u_block/$port
        } else {
            lappend inputs u_block/$port
        }
    }
    create_generated_clock -name $forwarded_clock -source [get_ports $root] -divide_by $divisor [get_ports $forwarded_clock]
    set_propagated_clock [get_clocks $forwarded_clock]
    set hold [expr $divisor - 1]
    set_multicycle_path $divisor -setup -start -from [get_clocks $root] -through [get_pins $outputs] -to [get_clocks $forwarded_clock]
    set_multicycle_path $hold -hold -start -from [get_clocks $root] -through [get_pins $outputs] -to [get_clocks $forwarded_clock]
    set_multicycle_path $divisor -setup -end -from [get_clocks $forwarded_clock] -through [get_pins $inputs] -to [get_clocks $root]
    set_multicycle_path $hold -hold -end -from [get_clocks $forwarded_clock] -through [get_pins $inputs] -to [get_clocks $root]
    puts "check_views: model session: $forwarded_clock named on the wrapper's pin, divided by $divisor, with multicycle paths of $divisor and $hold"
}

# Worst slack at each port, with every port delay at 0 from its port clock.
# A port with two clocks is timed once for each, since a second delay without
# -add_delay replaces the first.
proc port_timing {bits delays constants forwarded root divisor} {
    global clock_ports forwarded_clock
    set found {}

    # Take the common clock path credit away, which a model cannot give
    sta::set_crpr_enabled 0
    set passes [tcl::mathfunc::max 1 {*}[lmap clocks [dict values $delays] {llength $clocks}]]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set timed {}
        dict for {port direction} $bits {
            if {$port in $clock_ports || $port eq $forwarded_clock || $port in $constants} continue
            set net [get_nets -quiet $port]
            if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} continue
            if {[dict exists $delays $port]} {
                set clock [lindex [dict get $delays $port] $pass]
                if {$clock eq ""} continue
                set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $port]
                lappend timed $port $clock
            } elseif {$pass == 0 && $direction eq "input"} {
                lappend timed $port none
            }
        }
        foreach {port clock} $timed {
            read_slacks found $port $clock
        }
    }

    # The forwarded clock's edge at its pin, from the clk_samp edge
    set pin [sta::get_port_pin [get_ports $forwarded_clock]]
    foreach delay {max min} {
        set arrival [get_property $pin arrival_${delay}_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            dict set found [list $forwarded_clock $delay arrival] $arrival
        }
    }

    # Time the ports that count from the forwarded clock against it too. In
    # the model every port counts from clk_samp, so the session names the
    # forwarded clock on the wrapper's pin and moves the edges of the divided
    # relation with multicycle paths, as a top must.
    if {![llength [get_clocks -quiet $forwarded_clock]]} {
        name_forwarded_clock $bits $forwarded $root $divisor
    }
    foreach port $forwarded {
        set_[dict get $bits $port]_delay 0 -clock [get_clocks $forwarded_clock] [get_ports $port]
    }
    foreach port $forwarded {
        read_slacks found $port $forwarded_clock
    }

    return $found
}

proc write_table {path table} {
    set file [open $path w]
    dict for {key value} $table {
        puts $file [list $key $value]
    }
    close $file
}

proc read_table {path} {
    set table {}
    foreach line [split [read_text $path] \n] {
        if {[llength $line] == 2} {
            dict set table {*}$line
        }
    }
    return $table
}

# Read the kit's cells and the macros at one corner, cells first so that
# times are in ps
proc read_kit {corner} {
    global platform
    set kit [dict get {slow SS typical TT fast FF} $corner]
    foreach flavour {L R SL} {
        foreach {group issue} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${kit}_nldm_${issue}.lib*]
        }
    }
    foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Operating conditions in a Liberty header, the kit's gzipped or not
proc liberty_conditions {path} {
    set file [open [need $path] rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set header [read $file 20000]
    close $file
    set conditions {}
    foreach name {nom_process nom_temperature nom_voltage} {
        if {[regexp "\\m$name : (\[-0-9.\]+)" $header -> value]} {
            dict set conditions $name [expr {double($value)}]
        }
    }
    if {[regexp {voltage_map ?\(\"?VDD\"?, ([-0-9.]+)\)} $header -> value]} {
        dict set conditions VDD [expr {double($value)}]
    }
    return $conditions
}

# Pins of a model's cell: width of each bus, direction of each bit
proc liberty_pins {path} {
    set text [read_text $path]
    set types {}
    foreach {all name width} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_width : (\d+);} $text] {
        dict set types $name $width
    }
    set widths {}
    set bits {}
    set bus ""
    set current ""
    set cell ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell \("?(\w+)"?\)} $line -> cell]} {
        } elseif {[regexp {^\s*bus\("([^"]+)"\)} $line -> bus]} {
            set current ""
        } elseif {[regexp {^\s*bus_type : (\w+);} $line -> type]} {
            dict set widths $bus [expr {[dict exists $types $type] ? [dict get $types $type] : -1}]
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
            if {![string match "$bus\\\[*" $current]} {
                set bus ""
                dict set widths $current 0
            }
        } elseif {$current ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
            dict set bits $current $direction
            set current ""
        }
    }
    return [list $cell $widths $bits]
}

# Pins of the abstract: direction, use, and layer boxes
proc lef_pins {path} {
    set pins {}
    set size {}
    set name ""
    set layer ""
    foreach line [split [read_text $path] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                set size [list [lindex $words 1] [lindex $words 3]]
            }
            PIN {
                set name [lindex $words 1]
                dict set pins $name {direction {} use {} boxes {}}
            }
            DIRECTION {
                if {$name ne ""} { dict set pins $name direction [lindex $words 1] }
            }
            USE {
                if {$name ne ""} { dict set pins $name use [lindex $words 1] }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$name ne ""} {
                    dict with pins $name {
                        lappend boxes [list $layer {*}[lrange $words 1 4]]
                    }
                }
            }
            OBS {
                set name ""
            }
            END {
                if {[lindex $words 1] eq $name} { set name "" }
            }
        }
    }
    return [list $size $pins]
}

# Match a port name against a settings pattern such as samp_i[*]
proc port_matches {pattern name} {
    if {[string match {*\[\*\]} $pattern]} {
        set base [string range $pattern 0 end-3]
        return [regexp "^[string map {. \\.} $base]\\\[\[0-9\]+\\\]$" $name]
    }
    return [expr {$pattern eq $name}]
}

# Ports, pins and constraints as written
proc check_abstract {} {
    global view_dir view_name view_modes view_corners platform
    foreach file [list $view_name.gds $view_name.lef $view_name.v $view_name.spef $view_name.def {*}[lmap mode $view_modes {string cat ${view_name}_$mode.sdc}]] {
        need $view_dir/$file
    }
    foreach mode $view_modes {
        foreach corner $view_corners {
            need $view_dir/${view_name}_${mode}_$corner.lib
        }
    }
    verdict files 1 "GDS, LEF, netlist, SPEF, DEF, [llength $view_modes] SDC and [expr {[llength $view_modes] * [llength $view_corners]}] Liberty models in $view_dir"
    lassign [netlist_ports $view_dir/$view_name.v] widths bits

    # Hold each SDC to standing alone, and to the clocks and exceptions of the
    # constraints that it was written from
    foreach mode $view_modes {
        set text [read_text $view_dir/${view_name}_$mode.sdc]
        set faults {}
        set number 0
        foreach line [split $text \n] {
            incr number
            if {[regexp {(^|[;\[\{]\s*)source\s} $line] || [regexp {(^|[\s\{\["'])/[A-Za-z0-9_.-]+/} $line]
                    || [regexp {\$::env|\$env\(|\mbuild/|\.tcl\M} $line]
                    || [string first $platform $line] >= 0 || [string first [pwd] $line] >= 0} {
                lappend faults "line $number: [string range $line 0 80]"
            }
        }
        verdict "sdc $mode" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 2] {; }] : "${view_name}_$mode.sdc sources no file and names no path of the build machine"}]
        set written [sdc_statements $view_dir/${view_name}_$mode.sdc]
        set committed [read_text constraints/$mode.sdc]
        set missing {}
        foreach {all name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $committed] {
            if {![llength [lsearch -all -regexp $written "^create_clock -name $name -period [format %.4f $period] "]]} {
                lappend missing "clock $name at $period"
            }
        }
        foreach {all name} [regexp -all -inline {create_generated_clock -name (\S+)} $committed] {
            if {![llength [lsearch -all -regexp $written "^create_generated_clock -name $name "]]} {
                lappend missing "generated clock $name"
            }
        }
        foreach command {set_case_analysis set_max_delay set_false_path set_multicycle_path} {
            set source_count [llength [regexp -all -line -inline "^\\s*$command\\M" $committed]]
            set written_count [llength [lsearch -all -regexp $written "^$command\\M"]]
            if {$source_count != $written_count} {
                lappend missing "$command: $written_count of $source_count"
            }
        }
        verdict "sdc $mode content" [expr {![llength $missing]}] [expr {[llength $missing] ? [join $missing {; }] : "every clock, case analysis and exception of constraints/$mode.sdc"}]
    }

    # Hold the abstract to the netlist's ports and the floorplan's sides
    source flow/settings.tcl
    lassign [lef_pins $view_dir/$view_name.lef] size pins
    set faults {}
    dict for {port direction} $bits {
        if {![dict exists $pins $port]} {
            lappend faults "$port is not in the LEF"
        } elseif {[string tolower [dict get $pins $port direction]] ne $direction} {
            lappend faults "$port is [dict get $pins $port direction] in the LEF"
        }
    }
    dict for {pin fields} $pins {
        if {[dict get $fields use] eq "SIGNAL" && ![dict exists $bits $pin]} {
            lappend faults "$pin is in the LEF, not in the netlist"
        }
    }
    verdict "lef ports" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "[dict size $bits] netlist ports in the LEF, each with its direction"}]
    lassign $size width height
    set faults {}
    set placed 0
    dict for {port direction} $bits {
        if {![dict exists $pins $port]} continue
        set side ""
        foreach {name patterns layer} [list west $west_pins $pin_layer_horizontal east $east_pins $pin_layer_horizontal \
                south $south_pins $pin_layer_vertical] {
            foreach pattern $patterns {
                if {[port_matches $pattern $port]} {
                    set side $name
                    set wanted $layer
                }
            }
        }
        if {$side eq ""} {
            lappend faults "$port has no side in the settings"
            continue
        }
        set boxes [dict get $pins $port boxes]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set on_edge [dict get [list west [expr {abs($x0) < 1e-6}] east [expr {abs($x1 - $width) < 1e-6}] \
                south [expr {abs($y0) < 1e-6}]] $side]
            if {$layer ne $wanted || !$on_edge} {
                lappend faults "$port on $layer at $x0 $y0, not on the $side edge on $wanted"
            }
        }
        if {![llength $boxes]} {
            lappend faults "$port has no shape"
        }
        incr placed
    }
    verdict "lef sides" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$placed pins on their edges, M4 west and east, M5 south"}]
    set faults {}
    foreach {supply use} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $supply] || [dict get $pins $supply use] ne $use} {
            lappend faults "no $use pin $supply"
            continue
        }
        set layers [lsort -unique [lmap box [dict get $pins $supply boxes] {lindex $box 0}]]
        if {$layers ne "M9"} {
            lappend faults "$supply on $layers"
        }
    }
    verdict "lef supplies" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "VDD and VSS on M9 only"}]

    # Hold the outline to the layout's die
    set file [open $view_dir/$view_name.def]
    set die {}
    set units 1000
    while {[gets $file line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
            break
        }
    }
    close $file
    verdict "lef outline" [expr {[llength $die] == 2 && abs([lindex $die 0] - $width) < 1e-6 && abs([lindex $die 1] - $height) < 1e-6}] \
        "LEF $width x $height um, DEF die [join $die { x }] um"
}

# Read one mode's SDC alone on the flat layout
proc check_constraints {mode} {
    global view_dir view_name
    lassign [netlist_ports $view_dir/$view_name.v] widths bits
    read_kit slow
    read_verilog [need $view_dir/$view_name.v]
    link_design sswd
    set sdc [need $view_dir/${view_name}_$mode.sdc]
    sta::redirect_string_begin
    set read [catch {read_sdc $sdc} error]
    set messages [sta::redirect_string_end]
    if {$read} {
        append messages "\nError: $error"
    }
    set bad [lsearch -all -inline -regexp [split $messages \n] {(?i)warning|error}]
    verdict "reads $mode" [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 2] {; }] : "${view_name}_$mode.sdc reads in a fresh session without a message"}]
    read_spef [need $view_dir/$view_name.spef]
    foreach delay {max min} {
        sta::redirect_string_begin
        report_worst_slack -$delay -digits 2
        set worst($delay) [lindex [sta::redirect_string_end] end]
    }
    verdict "times $mode" [expr {[string is double -strict $worst(max)] && [string is double -strict $worst(min)]}] \
        "worst setup slack $worst(max) ps, hold $worst(min) ps at the slow corner with the hand-off SDC and the flow's extraction"
}

# The forwarded clock's edge at its pin under each load of the range, as
# further figures of the port. The timer keeps a generated clock's edge at
# its own pin until the clock is set again, so each load sets it again; the
# flat session also reads its parasitics again, since an annotated net takes
# a new port load only then.
proc forwarded_edges {found spef} {
    global forwarded_clock forwarded_loads
    set port [get_ports $forwarded_clock]
    set pin [sta::get_port_pin $port]
    foreach load $forwarded_loads {
        set_load $load $port
        set_propagated_clock [get_clocks $forwarded_clock]
        if {$spef ne ""} {
            read_spef $spef
        }
        foreach delay {max min} {
            set arrival [get_property $pin arrival_${delay}_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                dict set found [list $forwarded_clock $delay arrival_${load}fF] $arrival
            }
        }
    }
    return $found
}

# Capacitance index of the forwarded clock's arcs in a model, the pin's own
# capacitance taken off, as the smallest and the largest load
proc forwarded_range {text} {
    global forwarded_clock
    set pin_start [string first "pin(\"$forwarded_clock\")" $text]
    if {$pin_start < 0} {
        return {}
    }
    set pin_end [string first "\n    \}\n" $text $pin_start]
    set block [string range $text $pin_start $pin_end]
    if {![regexp {capacitance : ([0-9.]+);} $block -> pin_load]} {
        return {}
    }
    set loads {}
    foreach template [lsort -unique [regexp -all -inline {cell_(?:rise|fall)\((\w+)\)} $block]] {
        if {[string match cell_* $template]} continue
        set start [string first "lu_table_template($template)" $text]
        if {$start < 0} continue
        set body [string range $text $start [string first "\}" $text $start]]
        set index 0
        foreach {all number variable} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
            if {$variable eq "total_output_net_capacitance"} {
                set index $number
            }
        }
        if {$index && [regexp "index_$index\\(\"(\[^\"\]+)\"\\)" $body -> values]} {
            foreach value [split $values ,] {
                lappend loads [expr {$value - $pin_load}]
            }
        }
    }
    if {![llength $loads]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}

# Load limit on the forwarded clock in a model, in fF beyond the pin's own
# capacitance, or nothing where the model sets none
proc forwarded_limit {text} {
    global forwarded_clock
    set pin_start [string first "pin(\"$forwarded_clock\")" $text]
    if {$pin_start < 0} {
        return ""
    }
    set pin_end [string first "\n    \}\n" $text $pin_start]
    set block [string range $text $pin_start $pin_end]
    if {![regexp {capacitive_load_unit ?\(([0-9.]+), ?(ff|pf)\)} [string tolower $text] -> count unit]
            || ![regexp {\n\s*capacitance : ([0-9.]+);} $block -> pin_load]
            || ![regexp {\n\s*max_capacitance : ([0-9.]+);} $block -> limit]} {
        return ""
    }
    return [expr {($limit - $pin_load) * $count * ($unit eq "pf" ? 1000.0 : 1.0)}]
}

# Time one mode and corner of the flat layout with the zero port delays
proc check_flat {mode corner} {
    global view_dir view_name out_dir forwarded_clock
    lassign [netlist_ports $view_dir/$view_name.v] widths bits
    read_kit $corner
    read_verilog [need $view_dir/$view_name.v]
    link_design sswd
    set statements [sdc_statements $view_dir/${view_name}_$mode.sdc]
    lassign [clock_roots $statements] roots inner divisors
    apply_environment $statements $inner flat
    read_spef [need $view_dir/$view_name.spef]
    lassign [delay_clocks $statements $roots] delays forwarded
    set found [port_timing $bits $delays [constant_ports $statements] $forwarded \
        [dict get $roots $forwarded_clock] [dict get $divisors $forwarded_clock]]

    # Report the common clock path credit of the ports timed against the
    # forwarded clock, which the flat block gives and a model cannot
    sta::set_crpr_enabled 1
    set credit 0.0
    dict for {key slack} $found {
        lassign $key port delay clock
        if {$clock eq $forwarded_clock} {
            set credit [expr {max($credit, [get_property [sta::get_port_pin [get_ports $port]] slack_$delay] - $slack)}]
        }
    }
    puts "check_views: flat $mode $corner: [format %.1f $credit] ps of common clock path credit on the ports timed against $forwarded_clock, which a model cannot give"
    set found [forwarded_edges $found $view_dir/$view_name.spef]
    write_table $out_dir/flat_${mode}_$corner.txt $found
    puts "check_views: flat $mode $corner: [dict size $found] port figures"
}

# Time one model in a wrapper of the same ports and compare it with the flat
proc check_model {mode corner} {
    global view_dir view_name out_dir tolerance_ps tolerance_share forwarded_clock forwarded_loads
    lassign [netlist_ports $view_dir/$view_name.v] widths bits
    set model $view_dir/${view_name}_${mode}_$corner.lib
    lassign [liberty_pins $model] cell pin_widths pin_bits
    set faults {}
    if {$cell ne "sswd"} {
        lappend faults "the model's cell is '$cell'"
    }
    dict for {port direction} $bits {
        if {![dict exists $pin_bits $port]} {
            lappend faults "$port is not in the model"
        } elseif {[dict get $pin_bits $port] ne $direction} {
            lappend faults "$port is [dict get $pin_bits $port] in the model"
        }
    }
    dict for {pin direction} $pin_bits {
        if {![dict exists $bits $pin]} {
            lappend faults "$pin is in the model, not in the netlist"
        }
    }
    dict for {port width} $widths {
        if {[dict exists $pin_widths $port] && [dict get $pin_widths $port] != $width} {
            lappend faults "$port is [expr {$width ? "$width bits wide" : "a single bit"}] in the netlist, [dict get $pin_widths $port] in the model"
        }
    }
    set kit [dict get {slow SS typical TT fast FF} $corner]
    set wanted [liberty_conditions [glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${kit}_nldm_220122.lib*]]
    set conditions [liberty_conditions $model]
    verdict "conditions $mode $corner" [expr {$conditions eq $wanted}] "model [join $conditions { }], kit [join $wanted { }]"
    verdict "pins $mode $corner" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "[dict size $bits] ports with their directions and [llength [lsearch -all -not [dict values $widths] 0]] buses with their widths"}]
    set limit [forwarded_limit [read_text $model]]
    verdict "$forwarded_clock load limit $mode $corner" [expr {$limit ne "" && abs($limit - $::rec_clk_max_load) < 0.001}] \
        [expr {$limit eq "" ? "no max_capacitance on $forwarded_clock, $::rec_clk_max_load fF wanted" \
            : [format "max_capacitance %.4f fF beyond the pin, %.1f fF wanted" $limit $::rec_clk_max_load]}]
    if {[llength $faults]} {
        finish
    }

    # Wrap the model in a top of the same ports
    set wrapper $out_dir/wrapper_${mode}_$corner.v
    set file [open $wrapper w]
    puts $file "module sswd_wrapper ([join [dict keys $widths] {, }]);"
    dict for {port width} $widths {
        set direction [dict get $bits [expr {$width ? "$port\[0\]" : $port}]]
        puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
    }
    puts $file "  sswd u_block ([join [lmap port [dict keys $widths] {string cat ".$port" "($port)"}] {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $model
    read_verilog $wrapper
    link_design sswd_wrapper
    set statements [sdc_statements $view_dir/${view_name}_$mode.sdc]
    lassign [clock_roots $statements] roots inner divisors
    apply_environment $statements $inner model
    lassign [delay_clocks $statements $roots] delays forwarded
    set found [port_timing $bits $delays [constant_ports $statements] $forwarded \
        [dict get $roots $forwarded_clock] [dict get $divisors $forwarded_clock]]
    set found [forwarded_edges $found ""]
    set flat [read_table $out_dir/flat_${mode}_$corner.txt]

    # The forwarded clock's arcs must cover the loads of the range
    set range [forwarded_range [read_text $model]]
    set low [tcl::mathfunc::min {*}$forwarded_loads]
    set high [tcl::mathfunc::max {*}$forwarded_loads]
    verdict "$forwarded_clock load range $mode $corner" \
        [expr {[llength $range] == 2 && [lindex $range 0] <= $low && [lindex $range 1] >= $high}] \
        [expr {[llength $range] == 2 ? [format "arcs characterized from %.1f to %.1f fF beyond the pin, %s to %s fF wanted" {*}$range $low $high] : "no capacitance index on the $forwarded_clock arcs"}]

    # Compare every figure by group of ports, each group in the modes that
    # time it. A setup time or a clock-to-output is the period less the
    # slack, a hold time the negative slack.
    set groups {
        {samp_* against clk_samp} {^samp_} {func shift}
        {det_strobe clock-to-output} {^det_strobe$} {func shift}
        {rec_ready against clk_samp and rec_clk} {^rec_ready$} {func shift}
        {rec_valid and rec_data clock-to-output, against clk_samp and rec_clk} {^rec_(valid|data\[)} {func shift}
        {rec_clk from clk_samp} {^rec_clk$} {func shift}
        {APB inputs against pclk} {^(psel|penable|pwrite|paddr\[|pwdata\[|pstrb\[|pprot\[)} {func shift}
        {APB outputs against pclk} {^(prdata\[|pready|pslverr)} {func shift}
        {scan ports} {^scan_(in|out)\[} {func shift}
        {scan_en and the resets from the tester} {^(scan_en|test_mode|rst_n|presetn)$} {shift}
    }
    set keys [lsort -unique [concat [dict keys $flat] [dict keys $found]]]
    set grouped {}
    set report [open $out_dir/compare_${mode}_$corner.txt w]
    puts $report "port figure clock flat model difference allowed"
    foreach {group pattern modes} $groups {
        set compared 0
        set worst {}
        set faults {}
        set kinds {}
        foreach key $keys {
            lassign $key port delay clock
            if {![regexp $pattern $port]} continue
            lappend grouped $key
            set direction [expr {$port eq $forwarded_clock ? "clock" : [dict get $bits $port]}]
            set figure [dict get {input,max setup input,min hold output,max {latest output} output,min {earliest output}
                clock,max {latest edge} clock,min {earliest edge}} $direction,$delay]
            if {![dict exists $flat $key] || ![dict exists $found $key]} {
                lappend faults "$port $figure from $clock: [expr {[dict exists $flat $key] ? "the flat block times it, the model does not" : "the model times it, the flat block does not"}]"
                continue
            }
            set period [expr {$clock eq "none" || [string match arrival* $clock] ? 0.0 : [get_property [get_clocks $clock] period]}]
            set values {}
            foreach table [list $flat $found] {
                set slack [dict get $table $key]
                lappend values [dict get [list setup [expr {$period - $slack}] hold [expr {-$slack}] {latest output} [expr {$period - $slack}] \
                    {earliest output} $slack {latest edge} $slack {earliest edge} $slack] $figure]
            }
            lassign $values flat_value model_value
            set difference [expr {$model_value - $flat_value}]
            set allowed [expr {$tolerance_ps + $tolerance_share * abs($flat_value)}]
            puts $report [list $port $figure $clock [format %.2f $flat_value] [format %.2f $model_value] [format %.2f $difference] [format %.2f $allowed]]
            incr compared
            dict incr kinds $delay
            if {abs($difference) > $allowed} {
                lappend faults "$port $figure from $clock: flat [format %.2f $flat_value] ps, model [format %.2f $model_value] ps, off by [format_ps $difference] ps, allowed [format %.2f $allowed] ps"
            }
            if {![llength $worst] || abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference "$port $figure"]
            }
        }
        if {$mode ni $modes} {
            verdict "$group, $mode $corner" [expr {!$compared && ![llength $faults]}] \
                [expr {$compared || [llength $faults] ? "timed in $mode, where case analysis or no clock should leave it untimed" : "untimed in $mode, as its constraints hold"}]
            continue
        }
        if {!$compared && ![llength $faults]} {
            lappend faults "nothing compared"
        } elseif {![dict exists $kinds max] || ![dict exists $kinds min]} {
            lappend faults "only [join [dict keys $kinds] { and }] figures compared"
        }
        verdict "$group, $mode $corner" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 3] {; }] \
            : "$compared figures, worst difference [format_ps [lindex $worst 0]] ps ([lindex $worst 1])"}]
    }
    close $report
    set strays [lmap key $keys {expr {$key in $grouped ? [continue] : [lindex $key 0]}}]
    verdict "groups $mode $corner" [expr {![llength $strays]}] [expr {[llength $strays] ? "in no group: [lsort -unique $strays]" : "every timed port in a group"}]
}

puts "check_views: $role, views in $view_dir"
switch -- $role {
    abstract {
        check_abstract
    }
    constraints {
        check_constraints $::env(CHECK_MODE)
    }
    flat {
        check_flat $::env(CHECK_MODE) $::env(CHECK_CORNER)
    }
    model {
        check_model $::env(CHECK_MODE) $::env(CHECK_CORNER)
    }
    default {
        puts "check_views: FAIL unknown role $role"
        exit 1
    }
}
finish
