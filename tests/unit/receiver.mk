# Receiver unit bench

RECEIVER_UNIT ?= $(BUILD)/receiver/unit
RECEIVER_LP_SOURCE = $(BUILD)/id-source/lp
RECEIVER_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RECEIVER_MODULES = sswd_frontend sswd_frontend_nco sswd_frontend_rotator sswd_correlator sswd_correlator_cfo \
                   sswd_correlator_control sswd_correlator_detect sswd_correlator_stage \
                   sswd_correlator_memory_stage sswd_despreader sswd_despreader_log sswd_rf64x64 sswd_rf32x46 \
                   sswd_clock_gate
RECEIVER_MACROS = tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_32x46.v $(RECEIVER_CELLS)
RECEIVER_FLAGS = --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                 -Wno-TIMESCALEMOD --top-module receiver_tb -o receiver_tb
RECEIVER_LP_DEFINES ?= +define+SSWD_GATED_CORRELATOR

.PHONY: receiver-unit receiver-unit-frozen receiver-unit-lp receiver-cases

# Regenerate the vectors from the model
receiver-cases:
	$(PYTHON) model/make_receiver_cases.py

# Run the bench on the frozen RTL and on sswd_lp's gated copy
receiver-unit: receiver-unit-frozen receiver-unit-lp

receiver-unit-frozen:
	@mkdir -p $(RECEIVER_UNIT)
	@echo "receiver-unit: frozen RTL"
	$(VERILATOR) $(RECEIVER_FLAGS) -Mdir $(RECEIVER_UNIT)_frozen tests/unit/receiver_tb.sv \
	    $(patsubst %,rtl/%.v,$(RECEIVER_MODULES)) $(RECEIVER_MACROS) > $(RECEIVER_UNIT)_frozen_build.log 2>&1 \
	    || (tail -n 30 $(RECEIVER_UNIT)_frozen_build.log; exit 1)
	$(RECEIVER_UNIT)_frozen/receiver_tb 2>&1 | tee $(RECEIVER_UNIT)_frozen.log | grep -E '^case [a-z]+: [0-9]+ cycles|^RECEIVER|^[0-9]+ cycles'
	@test "$$(grep "^RECEIVER UNIT" $(RECEIVER_UNIT)_frozen.log)" = "RECEIVER UNIT PASS"

# The gated correlator needs the define, which ties its scan_en to 0 and
# compares the lane metrics only in the states that read them
receiver-unit-lp: $(RECEIVER_LP_SOURCE)/sources.txt
	@mkdir -p $(RECEIVER_UNIT)
	@echo "receiver-unit: sswd_lp RTL, defines: $(or $(RECEIVER_LP_DEFINES),none)"
	$(VERILATOR) $(RECEIVER_FLAGS) $(RECEIVER_LP_DEFINES) -Mdir $(RECEIVER_UNIT)_lp tests/unit/receiver_tb.sv \
	    $(patsubst %,$(RECEIVER_LP_SOURCE)/rtl/%.v,$(RECEIVER_MODULES)) $(RECEIVER_MACROS) \
	    > $(RECEIVER_UNIT)_lp_build.log 2>&1 || (tail -n 30 $(RECEIVER_UNIT)_lp_build.log; exit 1)
	$(RECEIVER_UNIT)_lp/receiver_tb 2>&1 | tee $(RECEIVER_UNIT)_lp.log | grep -E '^case [a-z]+: [0-9]+ cycles|^RECEIVER|^[0-9]+ cycles|^lane metrics'
	@test "$$(grep "^RECEIVER UNIT" $(RECEIVER_UNIT)_lp.log)" = "RECEIVER UNIT PASS"
