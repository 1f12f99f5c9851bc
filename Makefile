# SSWD block build

.DEFAULT_GOAL := help

BUILD ?= build
PYTHON ?= python3

# Build configuration: sswd (21 lanes, the released block) or sswd42
CONFIG ?= sswd
CONFIGS = sswd sswd42

# The checks, views and reports read the layout in LAYOUT
LAYOUT ?= $(FLOW_BUILD)

include tools/tools.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include flow/power_gated.mk
include flow/views.mk
include flow/reports.mk
include formal/formal.mk
include formal/decoder_apb/decoder_apb.mk
include formal/correlator/correlator.mk
include formal/lp/lp.mk
include flow/id_source.mk
include tests/compare/compare.mk
include tests/unit/receiver.mk
include tests/crossing/crossing.mk

.PHONY: help
help:
	@echo "make ci         the checks that CI runs at every landing"
	@echo "make bench      run the top-level testbench in Verilator"
	@echo "make cases      regenerate tests/cases and tests/cases42 from the reference model"
	@echo "make synth      synthesize the block"
	@echo "make place      floorplan, power grid, scan and placement"
	@echo "make finish     clock trees, routing, ECO and the GDS"
	@echo "make check-clocks  clock slew, skew and insertion, and shift output hold, on the final layout"
	@echo "make check-rec-clk  the layout under 10 to 100 fF on rec_clk"
	@echo "make equiv-final  equivalence of the routed netlist with the RTL"
	@echo "make views      the hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC"
	@echo "make check-views  read the views back and hold them to the flat block"
	@echo "make timing-reports  worst paths, exception counts and crossing tables from a sign-off run"
	@echo "make power-units  power at the workload by unit, from a sign-off run"
	@echo "make picture    the routed block, doc/layout.png"
	@echo "make proofs     the proofs of the surviving mutants"
	@echo "make proofs-lp  the proofs of the surviving mutants on sswd_lp's gated RTL"
	@echo "make unit-picture  the placed block by unit, doc/layout_units.png"
	@echo "make clock-picture  the routed clock trees, doc/layout_clocks.png"
	@echo "make congestion-map  the global route's usage by gcell, doc/layout_congestion.png"
	@echo "make signoff    the release run: rebuild sswd, sswd42, sswd_compact and sswd_lp from RTL to GDS, compare"
	@echo "                sswd_lp's RTL and abstract with sswd_compact's, and run sign-off, the own checks, the views"
	@echo "                and the reports on all four, side by side (logs in build/signoff-logs)"
	@echo "make compare-lef  CONFIG=sswd_lp: its abstract's outline and pins against sswd_compact's"
	@echo "make lp-compare  every bench run on sswd_compact's RTL and on sswd_lp's at one revision: the port trace"
	@echo "                in every cycle and the correlator's datapath where its control reads it;"
	@echo "                lp-compare-wrong-gate: the same with two wrong gates, which must fail"
	@echo "make receiver-unit  the receiver's unit bench on the frozen RTL and on sswd_lp's gated copy"
	@echo "make reset-crossing  the reset runs of the patched bench with its check of the core reset on pclk"
	@echo "                (CONFIG=sswd42, sswd_compact or sswd_lp with any target above: that build;"
	@echo "                make signoff-config: one build)"

# Checks run at every landing: the proofs and documents once, and each
# build's function, placement, floorplan and scan, equivalence and early
# sign-off, the four builds side by side, the layout stages of each pinned to
# cores of its own (CI_CPUS_B, 15 cores in all). make proofs reads the
# synthesized netlists of sswd and sswd42, so it runs once the builds are done.
.PHONY: ci ci-config ci-function docs
CI_CONFIGS = sswd sswd42 sswd_compact sswd_lp
CI_CPUS_sswd ?= 0-3
CI_CPUS_sswd42 ?= 4-7
CI_CPUS_sswd_compact ?= 8-11
CI_CPUS_sswd_lp ?= 12-14
CI_CHECKS = docs proofs-decoder-apb proofs-correlator proofs-lp lp-compare receiver-unit reset-crossing
CI_LATER_CHECKS = proofs
# Each build's function checks read its own design description: the
# patched copy at the build's revision, or the gated copy for sswd_lp
CI_CONFIG_CHECKS = ci-function place check-floorplan equiv early

# Run every check even after one fails, and count the results
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory id-source > $(BUILD)/ci-id-source.log 2>&1 || (cat $(BUILD)/ci-id-source.log; exit 1)
	@$(foreach config,$(CI_CONFIGS),$(MAKE) --no-print-directory ci-config CONFIG=$(config) BACKEND_CPUS=$(CI_CPUS_$(config)) \
	    > $(BUILD)/ci-$(config).log 2>&1 & ) \
	start=$$(date +%s); passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    echo "ci: make $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "ci: make $$check FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	wait; \
	echo "ci: the builds' checks ended after $$(( $$(date +%s) - start )) s"; \
	for check in $(CI_LATER_CHECKS); do \
	    echo "ci: make $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "ci: make $$check FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	for config in $(CI_CONFIGS); do \
	    cat $(BUILD)/ci-$$config.log; \
	    counts=$$(grep -E "^ci: $$config [0-9]+ passed, [0-9]+ failed$$" $(BUILD)/ci-$$config.log); \
	    if [ -z "$$counts" ]; then echo "ci: $$config did not finish"; failed=$$((failed + 1)); continue; fi; \
	    passed=$$((passed + $$(echo "$$counts" | cut -d' ' -f3))); \
	    failed=$$((failed + $$(echo "$$counts" | cut -d' ' -f5))); \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# One configuration's checks, in order
ci-config:
	@passed=0; failed=0; \
	for check in $(CI_CONFIG_CHECKS); do \
	    echo "ci: $(CONFIG): make $$check"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "ci: $(CONFIG): make $$check FAILED"; failed=$$((failed + 1)); fi; \
	    echo "ci: $(CONFIG): make $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $(CONFIG) $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Build every document, failing on any warning
docs:
	for document in doc/plan.rst doc/interface.rst doc/design_review.rst doc/integration.rst doc/release_history.rst runs/*.rst tools/README.rst; do \
	    $(PYTHON) -m docutils --halt=warning $$document /dev/null || exit 1; \
	done

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function$(CONFIG_SUFFIX)

