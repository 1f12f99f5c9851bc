# Top-level testbench: build, runs and cases

# The build's design description gives the bench's defines; sswd42 defines SSWD42
TB_DESIGN = $(if $(filter sswd,$(CONFIG)),design.json,designs/$(CONFIG).json)
TB_DEFINES = $(shell $(PYTHON) -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(" ".join("+define+" + name for name in bench.get("defines") or []))' $(TB_DESIGN))
TB_BUILD ?= $(BUILD)/verification/$(CONFIG)
VERILATOR ?= verilator
TB_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELLS = $(TB_STDCELL)/asap7sc7p5t_AO_RVT_TT_201020.v \
           $(TB_STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
           $(TB_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_SOURCES = $(wildcard rtl/*.v) $(wildcard tb/macros/*.v) $(TB_CELLS)
TB_FLAGS = --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
           --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb
TB_PERIOD_NS = 0.852

# Runs of the bench, one plusargs set each
TB_RUNS = test=workload \
          test=rst_core \
          test=rst_bus \
          test=rst_both+verilator+rand+reset+2+verilator+seed+4 \
          test=ready \
          test=bad_frames \
          test=sweeps \
          test=unreleased \
          test=config

.PHONY: bench bench-build cases

# Build the bench once, then run each case and print one line a run
bench: bench-build
	@total=0; failed=0; \
	for run in $(TB_RUNS); do \
	    args=$$(echo "+$$run" | sed 's/+verilator/ +verilator/g'); \
	    name=$$(echo "$$run" | sed 's/+.*//; s/test=//'); \
	    start=$$(date +%s.%N); \
	    $(TB_BUILD)/bench/Vsswd_tb $$args +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v "^- " $(TB_BUILD)/$$name.log | tail -n 1); \
	    seconds=$$(echo "$$end - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    printf '%-12s %6.2f s  %s\n' "$$name" "$$seconds" "$$last"; \
	    case "$$last" in "BENCH PASS") ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	printf 'bench: %d runs failed, %.2f s in all\n' "$$failed" "$$total"; \
	test $$failed -eq 0

bench-build:
	@test -f $(TB_DESIGN) || (echo "bench: no design description $(TB_DESIGN) for CONFIG=$(CONFIG)"; exit 1)
	@mkdir -p $(TB_BUILD)
	@echo "bench: $(CONFIG) from $(TB_DESIGN), defines: $(or $(TB_DEFINES),none)"
	$(VERILATOR) $(TB_FLAGS) $(TB_DEFINES) --top-module sswd_tb -Mdir $(TB_BUILD)/bench tb/sswd_tb.sv $(TB_SOURCES) \
	    > $(TB_BUILD)/bench_build.log 2>&1 || (tail -n 30 $(TB_BUILD)/bench_build.log; exit 1)

# Regenerate the stimulus and expected files of both builds from the reference model
cases:
	cd model && $(PYTHON) make_cases.py
