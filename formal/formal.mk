# Proofs of the surviving mutants

FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_JOBS ?= 2
SURVIVORS ?= formal/survivors.txt
FORMAL_LIBERTY = $(PLATFORM_DIR)/lib/NLDM
FORMAL_FILL = sed -e 's|@RTL@|$(abspath rtl)|g' -e 's|@FORMAL@|$(abspath formal)|g' \
              -e 's|@MACROS@|$(abspath tb/macros)|g' -e 's|@LIBERTY@|$(FORMAL_LIBERTY)|g'
FORMAL_PROOFS = proof-detect proof-clocks proof-crossing clock-structure

.PHONY: proofs $(FORMAL_PROOFS) mutant-pair

# Run every proof, then fail if any was not proved
proofs:
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$proof || failed="$$failed $$proof"; \
	    echo "proofs: $$proof took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs: FAIL,$$failed"; exit 1; fi; \
	echo "proofs: all proved"

# Mutant 11: the detection unit, EQY with registers matched by name
proof-detect:
	rm -rf $(FORMAL_BUILD)/detect
	mkdir -p $(FORMAL_BUILD)/detect
	$(PYTHON) formal/mutate.py --list $(SURVIVORS) --number 11 --rtl $(FROZEN_RTL_FILES) --out $(FORMAL_BUILD)/detect/mutant
	$(FORMAL_FILL) -e 's|@MUTANT@|$(abspath $(FORMAL_BUILD))/detect/mutant|g' formal/detect.eqy \
	    > $(FORMAL_BUILD)/detect/detect.eqy
	cd $(FORMAL_BUILD)/detect && eqy -f -j $(FORMAL_JOBS) detect.eqy > detect.log 2>&1; \
	    tail -n 3 detect.log; grep -q 'DONE (PASS, rc=0)' detect.log

# Mutant 20: the clock unit in a model with one global step per input change
proof-clocks:
	rm -rf $(FORMAL_BUILD)/clocks
	mkdir -p $(FORMAL_BUILD)/clocks
	$(PYTHON) formal/mutate.py --list $(SURVIVORS) --number 20 --rtl $(FROZEN_RTL_FILES) --out $(FORMAL_BUILD)/clocks/mutant
	$(FORMAL_FILL) -e 's|@MUTANT@|$(abspath $(FORMAL_BUILD))/clocks/mutant|g' formal/clocks.sby \
	    > $(FORMAL_BUILD)/clocks/clocks.sby
	cd $(FORMAL_BUILD)/clocks && sby -f -j $(FORMAL_JOBS) clocks.sby > clocks.log 2>&1; \
	    grep -E 'summary: +(successful|reached|unreached|failed)|DONE' clocks.log; \
	    test "$$(cat clocks_equal/status clocks_reach/status clocks_switch/status 2>/dev/null | cut -d' ' -f1 | tr '\n' ' ')" \
	        = "PASS PASS PASS "

# The phase rule that the clock proof leans on, at the despreader and at the
# decoder of each lane count
proof-crossing:
	rm -rf $(FORMAL_BUILD)/crossing
	mkdir -p $(FORMAL_BUILD)/crossing
	$(FORMAL_FILL) formal/crossing_rule.sby > $(FORMAL_BUILD)/crossing/crossing_rule.sby
	cd $(FORMAL_BUILD)/crossing && sby -f -j $(FORMAL_JOBS) crossing_rule.sby > crossing.log 2>&1; \
	    grep -E 'summary: +successful|DONE' crossing.log; \
	    test "$$(cat crossing_rule_despreader/status crossing_rule_decoder21/status crossing_rule_decoder42/status \
	        2>/dev/null | cut -d' ' -f1 | tr '\n' ' ')" = "PASS PASS PASS "

# Every sink of clk_dec, in the RTL and the synthesized netlist of each build,
# and the crossing sources
STRUCTURE_CONFIGS ?= $(CONFIGS)

clock-structure:
	@mkdir -p $(FORMAL_BUILD)
	@failed=0; \
	for config in $(STRUCTURE_CONFIGS); do \
	    description=$$(if [ $$config = sswd ]; then echo design.json; else echo designs/$$config.json; fi); \
	    defines=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' \
	        $$description) || { failed=1; continue; }; \
	    echo "clock-structure: $$config, defines: $${defines:-none}"; \
	    $(PYTHON) formal/clock_structure.py --rtl $(RTL_FILES) --define $$defines --macros $(wildcard tb/macros/*.v) \
	        --libs "$(FORMAL_LIBERTY)/asap7sc7p5t_*_TT_*.lib*" --netlist $(BUILD)/$$config/synth/sswd.v \
	        --out $(FORMAL_BUILD)/structure-$$config > $(FORMAL_BUILD)/structure-$$config.log 2>&1 || failed=1; \
	    grep -E '^clock_structure:' $(FORMAL_BUILD)/structure-$$config.log; \
	done; \
	test $$failed -eq 0

# Both designs in one bench, outputs compared at every falling clk_samp edge. It
# fails when a run tells the mutant apart. Both sides start from zeros, because
# a random start would give each side a different divider phase.
MUTANT ?= 20
PAIR_DIR = $(FORMAL_BUILD)/pair$(MUTANT)
PAIR_RUNS = $(subst +verilator+rand+reset+2,,$(TB_RUNS))

mutant-pair:
	rm -rf $(PAIR_DIR)
	mkdir -p $(PAIR_DIR)
	$(PYTHON) formal/mutate.py --list $(SURVIVORS) --number $(MUTANT) --rtl $(FROZEN_RTL_FILES) --out $(PAIR_DIR)/mutant
	$(VERILATOR) $(TB_FLAGS) -DMUTANT_TOP=sswd_mutant$(MUTANT) --top-module sswd_tb -Mdir $(PAIR_DIR)/bench \
	    formal/pair_tb.sv formal/pair.sv $(PAIR_DIR)/mutant/design_original.v \
	    $(PAIR_DIR)/mutant/design_mutant$(MUTANT).v $(wildcard tb/macros/*.v) $(TB_CELLS) \
	    > $(PAIR_DIR)/build.log 2>&1 || (tail -n 30 $(PAIR_DIR)/build.log; exit 1)
	@apart=0; \
	for run in $(PAIR_RUNS); do \
	    args=$$(echo "+$$run" | sed 's/+verilator/ +verilator/g'); \
	    name=$$(echo "$$run" | sed 's/+.*//; s/test=//'); \
	    $(PAIR_DIR)/bench/Vsswd_tb $$args +period_ns=$(TB_PERIOD_NS) > $(PAIR_DIR)/$$name.log 2>&1; \
	    count=$$(sed -n 's/^PAIR mismatches \([0-9]*\)$$/\1/p' $(PAIR_DIR)/$$name.log); \
	    if [ -z "$$count" ]; then echo "$$name: no comparison"; tail -n 5 $(PAIR_DIR)/$$name.log; exit 1; fi; \
	    printf '%-12s %5d mismatches  %s\n' "$$name" "$$count" "$$(grep -m 1 '^PAIR at' $(PAIR_DIR)/$$name.log)"; \
	    [ "$$count" -eq 0 ] || apart=$$((apart + 1)); \
	done; \
	echo "mutant-pair: mutant $(MUTANT) told apart in $$apart runs"; \
	test $$apart -eq 0
