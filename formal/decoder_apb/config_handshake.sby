[tasks]
design as_designed proof
mutant as_mutated proof
design_cover as_designed reach
mutant_cover as_mutated reach

[options]
proof: mode prove
reach: mode cover
reach: depth 90
multiclock on
proof: aigsmt z3

[engines]
proof: abc pdr
reach: smtbmc yices

[script]
as_designed: read_slang -G MUTANT=0 --top config_handshake_probe config_handshake_probe.sv sswd_resets.v sswd_reset_sync.v sswd_reset_seen.v sswd_apb.v sswd_apb_bus.v sswd_apb_core.v sswd_sync.v sswd_clock_gate.v icg_model.v cells_model.v
as_mutated: read_slang -G MUTANT=1 --top config_handshake_probe config_handshake_probe.sv sswd_resets.v sswd_reset_sync.v sswd_reset_seen.v sswd_apb_m9.v sswd_apb_bus_m9.v sswd_apb_core.v sswd_sync.v sswd_clock_gate.v icg_model.v cells_model.v
read_verilog -formal -sv config_handshake.sv
as_mutated: chparam -set MUTANT 1 config_handshake
prep -top config_handshake
setundef -init -zero

[files]
@FORMAL@/config_handshake.sv
@FORMAL@/config_handshake_probe.sv
@FORMAL@/icg_model.v
@FORMAL@/cells_model.v
@RTL@/sswd_resets.v
@RTL@/sswd_reset_sync.v
@RTL@/sswd_reset_seen.v
@RTL@/sswd_apb.v
@RTL@/sswd_apb_bus.v
@RTL@/sswd_apb_core.v
@RTL@/sswd_sync.v
@RTL@/sswd_clock_gate.v
@MUTANTS@/sswd_apb_m9.v
@MUTANTS@/sswd_apb_bus_m9.v
