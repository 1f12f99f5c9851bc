# SSWD synthesis script for gatesyn

# Read the arguments: name=value words from tools/tools.mk
foreach word $argv {
    set split [string first = $word]
    set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
set platform $option(platform)
set out_dir $option(out)
file mkdir $out_dir
set_thread_count $option(threads)

# Read the slow corner in all three threshold flavours, macros last
set cell_libs {}
foreach flavour {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
}
foreach lib $cell_libs {
    read_liberty $lib
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Bar the kit's odd sizes, scan flops (swapped in after the floorplan),
# DFFHQx4, which has no scan twin, falling-edge flops and inferred clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICG*}

# Keep every register under its source name and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart so that cells carry their unit's name
set_keep_hierarchy {sswd_frontend sswd_correlator sswd_despreader sswd_decoder sswd_field sswd_apb sswd_resets}

# Read the RTL, with the build's defines
foreach define [split [expr {[info exists option(defines)] ? $option(defines) : ""}] ,] {
    if {$define ne ""} {
        read_rtl -define $define
    }
}
read_rtl -top sswd {*}[split $option(rtl) ,]

# Read the functional constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# Map at the slow corner against the functional clocks
synthesize -stages $out_dir/stages

# Write the flat netlist and the reports
write_netlist -flat -paths $out_dir/sswd.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
