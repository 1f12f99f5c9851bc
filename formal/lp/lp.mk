# Proofs of the surviving mutants on sswd_lp's gated copy of the RTL

LP_FORMAL ?= $(BUILD)/formal_lp
LP_FORMAL_SOURCE = $(BUILD)/id-source/lp
LP_FORMAL_RTL = $(LP_FORMAL_SOURCE)/rtl
LP_FORMAL_JOBS ?= 2
LP_SURVIVORS ?= formal/lp/survivors.txt
LP_PAIR_RULE ?= (op3 == 2'd1) ? pair_pass : pass3
LP_FORMAL_PROOFS = proof-lp-unchanged proof-lp-detect proof-lp-pair-pass proof-lp-handshake

.PHONY: proofs-lp $(LP_FORMAL_PROOFS)

# Run every proof, then fail if any was not proved
proofs-lp: $(LP_FORMAL_SOURCE)/sources.txt
	@failed=""; \
	for proof in $(LP_FORMAL_PROOFS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(LP_FORMAL_SOURCE)/sources.txt $$proof || failed="$$failed $$proof"; \
	    echo "proofs-lp: $$proof took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs-lp: FAIL,$$failed"; exit 1; fi; \
	echo "proofs-lp: all proved"

# Mutants 7 and 91: the gate leaves the decoder control as it is, so
# proof-prefetch on the frozen file holds for this build
proof-lp-unchanged: $(LP_FORMAL_SOURCE)/sources.txt
	cmp rtl/sswd_decoder_control.v $(LP_FORMAL_RTL)/sswd_decoder_control.v
	@echo "proof-lp-unchanged: sswd_decoder_control.v is the frozen file, proof-prefetch covers mutants 7 and 91"

# Mutant 11: the detection unit with its gated registers, EQY with registers matched by name
proof-lp-detect: $(LP_FORMAL_SOURCE)/sources.txt
	rm -rf $(LP_FORMAL)/detect
	mkdir -p $(LP_FORMAL)/detect
	$(PYTHON) formal/mutate.py --list $(LP_SURVIVORS) --number 11 --rtl $(LP_FORMAL_RTL)/*.v --root $(LP_FORMAL_SOURCE) \
	    --out $(LP_FORMAL)/detect/mutant
	sed -e 's|@RTL@|$(abspath $(LP_FORMAL_RTL))|g' -e 's|@MUTANT@|$(abspath $(LP_FORMAL))/detect/mutant|g' \
	    formal/detect.eqy > $(LP_FORMAL)/detect/detect.eqy
	cd $(LP_FORMAL)/detect && eqy -f -j $(LP_FORMAL_JOBS) detect.eqy > detect.log 2>&1; \
	    tail -n 3 detect.log; grep -q 'DONE (PASS, rc=0)' detect.log

# Mutant 95: the control behind the datapath's clock gate, the shadow task
# on the design, then the mutant against the design from a start of zeros
proof-lp-pair-pass: $(LP_FORMAL_SOURCE)/sources.txt
	rm -rf $(LP_FORMAL)/pair_pass
	mkdir -p $(LP_FORMAL)/pair_pass/mutants
	sed -e "s/^module sswd_correlator_control (/module sswd_correlator_control_m95 (/" \
	    -e "/Hold the pair product/,/^    end$$/{" \
	    -e "/^            pair_pass <= pass3;$$/d" \
	    -e "s/^        if (op3 == 2'd1) begin$$/        pair_pass <= $(LP_PAIR_RULE);\n&/" \
	    -e "}" $(LP_FORMAL_RTL)/sswd_correlator_control.v > $(LP_FORMAL)/pair_pass/mutants/sswd_correlator_control_m95.v
	@grep -q '^        \.enable  (rst | ~datapath_idle),$$' $(LP_FORMAL_RTL)/sswd_correlator.v \
	    || (echo "proof-lp-pair-pass: the correlator's gate enable is not the one that the proof models"; exit 1)
	@changes=$$(diff $(LP_FORMAL_RTL)/sswd_correlator_control.v $(LP_FORMAL)/pair_pass/mutants/sswd_correlator_control_m95.v \
	    | grep -c '^[<>]'); \
	echo "proof-lp-pair-pass: the mutant changes $$changes lines"; \
	test $$changes -eq 4
	sed -e 's|@RTL@|$(abspath $(LP_FORMAL_RTL))|g' -e 's|@FORMAL@|$(abspath formal)|g' \
	    -e 's|@MUTANTS@|$(abspath $(LP_FORMAL))/pair_pass/mutants|g' \
	    formal/lp/pair_pass_gated.sby > $(LP_FORMAL)/pair_pass/pair_pass_gated.sby
	cd $(LP_FORMAL)/pair_pass && sby -f -j $(LP_FORMAL_JOBS) pair_pass_gated.sby shadow miter > pair_pass.log 2>&1; \
	    grep -E 'summary: +(successful|reached|unreached|failed)|Property proved|DONE' pair_pass.log; \
	    test "$$(cat pair_pass_gated_shadow/status pair_pass_gated_miter/status 2>/dev/null | cut -d' ' -f1 | tr '\n' ' ')" \
	        = "PASS PASS "

# Mutant 9: the APB unit with the ID register, as proof-handshake on the frozen one
proof-lp-handshake: $(LP_FORMAL_SOURCE)/sources.txt
	rm -rf $(LP_FORMAL)/handshake
	mkdir -p $(LP_FORMAL)/handshake/mutants
	sed -e "s/^module sswd_apb_bus #(/module sswd_apb_bus_m9 #(/" \
	    -e "s/if (cfg_request \& (cfg_done | core_rst_pclk)) begin/if (1'b0) begin/" \
	    $(LP_FORMAL_RTL)/sswd_apb_bus.v > $(LP_FORMAL)/handshake/mutants/sswd_apb_bus_m9.v
	sed -e "s/^module sswd_apb #(/module sswd_apb_m9 #(/" -e "s/^    sswd_apb_bus #($$/    sswd_apb_bus_m9 #(/" \
	    $(LP_FORMAL_RTL)/sswd_apb.v > $(LP_FORMAL)/handshake/mutants/sswd_apb_m9.v
	@for name in sswd_apb_bus sswd_apb; do \
	    changed=$$(diff $(LP_FORMAL_RTL)/$$name.v $(LP_FORMAL)/handshake/mutants/$${name}_m9.v | grep -c '^<'); \
	    echo "proof-lp-handshake: $${name}_m9 changes $$changed lines"; \
	    test $$changed -eq 2 || exit 1; \
	done
	sed -e 's|@RTL@|$(abspath $(LP_FORMAL_RTL))|g' -e 's|@FORMAL@|$(abspath formal/decoder_apb)|g' \
	    -e 's|@MUTANTS@|$(abspath $(LP_FORMAL))/handshake/mutants|g' \
	    formal/decoder_apb/config_handshake.sby > $(LP_FORMAL)/handshake/config_handshake.sby
	cd $(LP_FORMAL)/handshake && sby -f -j $(LP_FORMAL_JOBS) config_handshake.sby design mutant design_cover mutant_cover \
	    > handshake.log 2>&1; \
	    grep -E 'summary: +(successful|reached|unreached|failed)|DONE' handshake.log; \
	    test "$$(cat config_handshake_design/status config_handshake_mutant/status \
	        config_handshake_design_cover/status config_handshake_mutant_cover/status 2>/dev/null \
	        | cut -d' ' -f1 | tr '\n' ' ')" = "PASS PASS PASS PASS "
