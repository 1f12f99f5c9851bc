[tasks]
miter7_21 as_miter mutant7_21 proof
miter91_21 as_miter mutant91_21 proof
use_21 as_use use21 proof
miter7_reach_21 as_miter mutant7_21 reach
use_reach_21 as_use use21 reach
miter7_42 as_miter mutant7_42 proof
miter91_42 as_miter mutant91_42 proof
use_42 as_use use42 proof
miter7_reach_42 as_miter mutant7_42 reach
use_reach_42 as_use use42 reach

[options]
proof: mode prove
reach: mode cover
reach: depth 40
proof: aigsmt z3

[engines]
proof: abc pdr
reach: smtbmc z3

[script]
mutant7_21: read_slang -G MUTANT=7 -G LANES=21 --top prefetch_miter prefetch_miter.sv sswd_decoder_control.v sswd_decoder_control_m7.v sswd_decoder_control_m91.v
mutant91_21: read_slang -G MUTANT=91 -G LANES=21 --top prefetch_miter prefetch_miter.sv sswd_decoder_control.v sswd_decoder_control_m7.v sswd_decoder_control_m91.v
mutant7_42: read_slang -G MUTANT=7 -G LANES=42 --top prefetch_miter prefetch_miter.sv sswd_decoder_control.v sswd_decoder_control_m7.v sswd_decoder_control_m91.v
mutant91_42: read_slang -G MUTANT=91 -G LANES=42 --top prefetch_miter prefetch_miter.sv sswd_decoder_control.v sswd_decoder_control_m7.v sswd_decoder_control_m91.v
use21: read_slang -G LANES=21 --top prefetch_use prefetch_use.sv sswd_decoder_control.v
use42: read_slang -G LANES=42 --top prefetch_use prefetch_use.sv sswd_decoder_control.v
as_miter: prep -top prefetch_miter
as_use: prep -top prefetch_use
setundef -init -zero

[files]
@FORMAL@/prefetch_miter.sv
@FORMAL@/prefetch_use.sv
@RTL@/sswd_decoder_control.v
@MUTANTS@/sswd_decoder_control_m7.v
@MUTANTS@/sswd_decoder_control_m91.v
