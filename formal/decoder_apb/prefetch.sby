[tasks]
miter7 as_miter7 proof
miter91 as_miter91 proof
use as_use proof
miter7_reach as_miter7 reach
use_reach as_use reach

[options]
proof: mode prove
reach: mode cover
reach: depth 40
proof: aigsmt z3

[engines]
proof: abc pdr
reach: smtbmc z3

[script]
as_miter7: read_slang -G MUTANT=7 --top prefetch_miter prefetch_miter.sv sswd_decoder_control.v sswd_decoder_control_m7.v sswd_decoder_control_m91.v
as_miter91: read_slang -G MUTANT=91 --top prefetch_miter prefetch_miter.sv sswd_decoder_control.v sswd_decoder_control_m7.v sswd_decoder_control_m91.v
as_miter7: prep -top prefetch_miter
as_miter91: prep -top prefetch_miter
as_use: read_slang --top prefetch_use prefetch_use.sv sswd_decoder_control.v
as_use: prep -top prefetch_use
setundef -init -zero

[files]
@FORMAL@/prefetch_miter.sv
@FORMAL@/prefetch_use.sv
@RTL@/sswd_decoder_control.v
@MUTANTS@/sswd_decoder_control_m7.v
@MUTANTS@/sswd_decoder_control_m91.v
