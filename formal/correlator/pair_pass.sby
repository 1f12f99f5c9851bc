[tasks]
shadow
miter

[options]
shadow: mode prove
shadow: aigsmt z3
miter: mode prove
miter: depth 4

[engines]
shadow: abc pdr
miter: smtbmc z3

[script]
shadow: read_slang --top sswd_correlator_control sswd_correlator_control_shadow.v sswd_correlator_cfo.v
shadow: prep -top sswd_correlator_control
miter: read_slang --top pair_pass_miter pair_pass_miter.sv sswd_correlator_control.v sswd_correlator_control_m95.v sswd_correlator_cfo.v
miter: prep -top pair_pass_miter
setundef -init -zero

[files]
@FORMAL@/pair_pass_miter.sv
@RTL@/sswd_correlator_control.v
@RTL@/sswd_correlator_cfo.v
@MUTANTS@/sswd_correlator_control_m95.v
@MUTANTS@/sswd_correlator_control_shadow.v
