# Decoder unit bench: make -f tests/unit/decoder.mk decoder-unit

BUILD ?= build
DECODER_UNIT = $(BUILD)/decoder/unit
DECODER_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DECODER_SOURCES = tests/unit/decoder_tb.sv $(wildcard rtl/sswd_decoder*.v) rtl/sswd_rf64x64.v rtl/sswd_rf32x46.v \
                  rtl/sswd_clock_gate.v tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_32x46.v $(DECODER_CELLS)
DECODER_FLAGS = --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                -Wno-TIMESCALEMOD -Irtl --top-module decoder_tb -o decoder_tb

.PHONY: decoder-unit decoder-cases

# Regenerate the vectors from the model
decoder-cases:
	python3 model/make_decoder_cases.py tests/cases

# Build and run the bench at both lane counts
decoder-unit:
	@mkdir -p $(dir $(DECODER_UNIT))
	verilator $(DECODER_FLAGS) -GLANES=42 -Mdir $(DECODER_UNIT)_42 $(DECODER_SOURCES)
	$(DECODER_UNIT)_42/decoder_tb | tee $(DECODER_UNIT)_42.log
	grep -q "^DECODER UNIT PASS" $(DECODER_UNIT)_42.log
	verilator $(DECODER_FLAGS) -GLANES=21 -Mdir $(DECODER_UNIT)_21 $(DECODER_SOURCES)
	$(DECODER_UNIT)_21/decoder_tb | tee $(DECODER_UNIT)_21.log
	grep -q "^DECODER UNIT PASS" $(DECODER_UNIT)_21.log
