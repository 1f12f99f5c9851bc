[tasks]
shadow
miter

[options]
multiclock on
shadow: mode prove
shadow: aigsmt z3
miter: mode prove
miter: depth 10

[engines]
# -l turns off the anytime schedule that SymbiYosys asks of PDR: its time-outs
# made the shadow task take from 1.5 to 7 minutes on the same model
shadow: abc pdr -l
miter: smtbmc z3

[script]
shadow: read_slang --top pair_pass_gated_shadow pair_pass_gated_shadow.sv sswd_correlator_control.v sswd_correlator_cfo.v sswd_clock_gate.v icg_cell.sv
shadow: prep -top pair_pass_gated_shadow
miter: read_slang --top pair_pass_gated_miter pair_pass_gated_miter.sv sswd_correlator_control.v sswd_correlator_control_m95.v sswd_correlator_cfo.v sswd_clock_gate.v icg_cell.sv
miter: prep -top pair_pass_gated_miter
setundef -init -zero

[files]
@FORMAL@/lp/pair_pass_gated_shadow.sv
@FORMAL@/lp/pair_pass_gated_miter.sv
@FORMAL@/icg_cell.sv
@RTL@/sswd_correlator_control.v
@RTL@/sswd_correlator_cfo.v
@RTL@/sswd_clock_gate.v
@MUTANTS@/sswd_correlator_control_m95.v
