# Clock unit with and without the clock-mux mutant
[tasks]
equal
reach
switch

[options]
equal: mode prove
reach: mode cover
reach: depth 12
switch: mode cover
switch: depth 12
multiclock on

[engines]
smtbmc z3

[script]
read_liberty @LIBERTY@/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
read_liberty @LIBERTY@/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog -formal global_step.v
equal: read_slang -DMUTANT_UNIT=sswd_clocks_mutant20 --top clocks_pair icg_cell.sv sswd_clock_mux.v sswd_clock_gate.v sswd_reset_sync.v sswd_clocks.v unit.v clocks_pair.sv
reach: read_slang -DMUTANT_UNIT=sswd_clocks_mutant20 --top clocks_pair icg_cell.sv sswd_clock_mux.v sswd_clock_gate.v sswd_reset_sync.v sswd_clocks.v unit.v clocks_pair.sv
switch: read_slang -DMUTANT_UNIT=sswd_clocks_mutant20 -DMODE_SWITCH --top clocks_pair icg_cell.sv sswd_clock_mux.v sswd_clock_gate.v sswd_reset_sync.v sswd_clocks.v unit.v clocks_pair.sv
prep -top clocks_pair
# Drop the clock unit's own bench assertion, as the mutant check does
chformal -remove a:src=sswd_clocks.v:* a:src=unit.v:*

[files]
@FORMAL@/icg_cell.sv
@FORMAL@/global_step.v
@FORMAL@/clocks_pair.sv
@RTL@/sswd_clock_mux.v
@RTL@/sswd_clock_gate.v
@RTL@/sswd_reset_sync.v
@RTL@/sswd_clocks.v
@MUTANT@/unit.v
