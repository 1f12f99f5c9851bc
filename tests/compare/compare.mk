# Port-trace comparison of sswd_lp with release 3.0's RTL

# Both benches come from sswd_lp's bench and cases and are built at sswd_lp's
# revision, so that the ID read compares equal (design review, row L5)
LP_COMPARE_DIR ?= $(BUILD)/lp-compare
LP_COMPARE_DESIGN = designs/sswd_lp.json
LP_COMPARE_BENCH = $(BUILD)/id-source/lp/tb
LP_COMPARE_REFERENCE = $(BUILD)/id-source/rtl
LP_COMPARE_GATED = $(BUILD)/id-source/lp/rtl
LP_COMPARE_JOBS ?= 4
LP_COMPARE_CPUS ?=
LP_COMPARE_WRONG_GATES = $(sort $(wildcard tests/compare/wrong_gate_*.patch))

# Every Verilator flag of the bench except its include folder, which is the
# patched bench's here
LP_COMPARE_SCRIPT = $(if $(LP_COMPARE_CPUS),taskset -c $(LP_COMPARE_CPUS) )$(PYTHON) scripts/lp_compare.py \
  --design $(LP_COMPARE_DESIGN) --bench $(LP_COMPARE_BENCH) --top-file tests/compare/lp_compare_top.sv \
  --reference $(LP_COMPARE_REFERENCE) --reference-build $(LP_COMPARE_DIR)/reference \
  --verilator $(VERILATOR) --flags '$(filter-out -Itb,$(TB_FLAGS))' \
  $(addprefix --library ,$(wildcard tb/macros/*.v) $(TB_CELLS)) --jobs $(LP_COMPARE_JOBS)

.PHONY: lp-compare lp-compare-wrong-gate

# Every bench run on both builds, compared cycle for cycle
lp-compare: $(ID_SOURCE)/lp/sources.txt
	$(LP_COMPARE_SCRIPT) --gated $(LP_COMPARE_GATED) --gated-build $(LP_COMPARE_DIR)/gated --out $(LP_COMPARE_DIR)/runs

# Each wrong gate of tests/compare on a copy of the gated RTL: the
# comparison must find a difference, with every run ended
lp-compare-wrong-gate: $(ID_SOURCE)/lp/sources.txt
	@test -n "$(LP_COMPARE_WRONG_GATES)" || (echo "lp-compare-wrong-gate: no wrong gate in tests/compare"; exit 1)
	@failed=0; \
	for patch in $(LP_COMPARE_WRONG_GATES); do \
	  name=$$(basename $$patch .patch); \
	  echo "lp-compare-wrong-gate: $$name"; \
	  rm -rf $(LP_COMPARE_DIR)/$$name; \
	  mkdir -p $(LP_COMPARE_DIR)/$$name; \
	  cp -r $(LP_COMPARE_GATED) $(LP_COMPARE_DIR)/$$name/rtl; \
	  patch -d $(LP_COMPARE_DIR)/$$name/rtl -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  if $(LP_COMPARE_SCRIPT) --gated $(LP_COMPARE_DIR)/$$name/rtl --gated-build $(LP_COMPARE_DIR)/$$name/build \
	      --out $(LP_COMPARE_DIR)/$$name/runs --expect-difference; then \
	    echo "lp-compare-wrong-gate: $$name found, as it must be"; \
	  else \
	    echo "lp-compare-wrong-gate: $$name NOT found"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
