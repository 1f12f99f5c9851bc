# SSWD release 2.1: synthesis of the ID register's delta for gatesyn
#
# Maps eco/id_delta.v to RVT cells at the slow corner for the ECO on a
# routed layout. The words of $argv: platform=, out=, defines= (as for
# tools/synth.tcl).

foreach word $argv {
    set split [string first = $word]
    set option([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
set platform $option(platform)
file mkdir [file dirname $option(out)]
set_thread_count 1

foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}

# The frozen synthesis script's bars for combinational cells, and no tie or
# delay cells: the ECO script places the revision ties itself, and its hold
# repair the delay cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* TIE* HB*}
set_port_buffer -none

foreach define [split [expr {[info exists option(defines)] ? $option(defines) : ""}] ,] {
    if {$define ne ""} {
        read_rtl -define $define
    }
}
read_rtl -top sswd_id_delta eco/id_delta.v
synthesize
write_netlist -flat -noattr $option(out)
report_cell_usage
