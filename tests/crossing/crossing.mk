# Core reset crossing check on the patched bench

# The bench's check of the core reset on the bus side looks inside the
# design, so sign-off's runs leave it out. This target builds the build's
# patched bench with it and runs the reset runs, rst_both from the random
# start of its sign-off run.
CROSSING_DIR ?= $(BUILD)/crossing/$(CONFIG)
CROSSING_RTL = $(if $(filter sswd_lp,$(CONFIG)),$(ID_SOURCE)/lp/rtl,$(ID_SOURCE)/rtl)
CROSSING_BENCH = $(ID_SOURCE)$(if $(filter sswd_lp,$(CONFIG)),/lp)$(if $(filter sswd_compact,$(CONFIG)),/compact)/tb
CROSSING_DEFINES = $(strip $(TB_DEFINES) +define+SSWD_RESET_CROSSING_CHECK)
CROSSING_RUNS = test=rst_read \
                test=rst_core \
                test=rst_both+verilator+rand+reset+2+verilator+seed+4 \
                test=rst_core_40ns \
                test=rst_both_40ns+verilator+rand+reset+2+verilator+seed+4

.PHONY: reset-crossing

# Each run must end BENCH PASS and print the check's count with no change
# between pclk edges, so that a bench built without the check fails
reset-crossing: $(ID_SOURCE)/lp/sources.txt
	@mkdir -p $(CROSSING_DIR)
	@echo "reset-crossing: $(CONFIG) from $(CROSSING_BENCH), defines: $(CROSSING_DEFINES)"
	$(VERILATOR) $(filter-out -Itb,$(TB_FLAGS)) -I$(CROSSING_BENCH) $(CROSSING_DEFINES) --top-module sswd_tb \
	    -Mdir $(CROSSING_DIR)/bench $(CROSSING_BENCH)/sswd_tb.sv $(CROSSING_RTL)/*.v $(wildcard tb/macros/*.v) \
	    $(TB_CELLS) > $(CROSSING_DIR)/bench_build.log 2>&1 || (tail -n 30 $(CROSSING_DIR)/bench_build.log; exit 1)
	@failed=0; \
	for run in $(CROSSING_RUNS); do \
	    args=$$(echo "+$$run" | sed 's/+verilator/ +verilator/g'); \
	    name=$$(echo "$$run" | sed 's/+.*//; s/test=//'); \
	    log=$(CROSSING_DIR)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(CROSSING_DIR)/bench/Vsswd_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v "^- " $$log | tail -n 1); \
	    count=$$(grep -o "core reset on pclk: .*" $$log | tail -n 1); \
	    printf '%-14s %6.2f s  %s\n' "$$name" "$$seconds" "$$last"; \
	    echo "               $${count:-no crossing count printed}"; \
	    grep -m 1 "ERROR core_rst_pclk" $$log; \
	    case "$$last" in "BENCH PASS") ;; *) failed=$$((failed + 1)); continue ;; esac; \
	    case "$$count" in *" 0 between pclk edges") ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "reset-crossing: $$failed of $(words $(CROSSING_RUNS)) runs failed"; \
	test $$failed -eq 0
