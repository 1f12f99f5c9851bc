# Crossing registers load only between the reading clock's edges
[tasks]
despreader
decoder21 decoder
decoder42 decoder

[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
despreader: read_slang --top despreader_rule sswd_despreader.v sswd_despreader_log.v crossing_rule.sv
despreader: prep -top despreader_rule
decoder21: read_slang -G LANES=21 --top decoder_rule fakeregfile_64x64.v fakeregfile_32x46.v sswd_decoder.v sswd_decoder_check.v sswd_decoder_collector.v sswd_decoder_control.v sswd_decoder_datapath.v sswd_decoder_rotate.v sswd_decoder_syndrome.v sswd_rf64x64.v sswd_rf32x46.v sswd_clock_gate.v icg_cell.sv crossing_rule.sv
decoder42: read_slang -G LANES=42 --top decoder_rule fakeregfile_64x64.v fakeregfile_32x46.v sswd_decoder.v sswd_decoder_check.v sswd_decoder_collector.v sswd_decoder_control.v sswd_decoder_datapath.v sswd_decoder_rotate.v sswd_decoder_syndrome.v sswd_rf64x64.v sswd_rf32x46.v sswd_clock_gate.v icg_cell.sv crossing_rule.sv
decoder: prep -top decoder_rule
# Free the values that the sub-units hand to the crossing registers
decoder: cutpoint w:u_decoder.dropped w:u_decoder.result_pending w:u_decoder.hard_bits w:u_decoder.head_snr w:u_decoder.iterations w:u_decoder.parity_ok
decoder: opt_clean

[files]
@MACROS@/fakeregfile_64x64.v
@MACROS@/fakeregfile_32x46.v
@FORMAL@/crossing_rule.sv
@FORMAL@/icg_cell.sv
@RTL@/sswd_despreader.v
@RTL@/sswd_despreader_log.v
@RTL@/sswd_decoder.v
@RTL@/sswd_decoder_check.v
@RTL@/sswd_decoder_collector.v
@RTL@/sswd_decoder_control.v
@RTL@/sswd_decoder_datapath.v
@RTL@/sswd_decoder_rotate.v
@RTL@/sswd_decoder_syndrome.v
@RTL@/sswd_rf64x64.v
@RTL@/sswd_rf32x46.v
@RTL@/sswd_clock_gate.v
