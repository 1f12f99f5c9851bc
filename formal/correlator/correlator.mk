# Proof of mutant 95: the pair pass flag of the correlator control

CORRELATOR_FORMAL ?= $(BUILD)/formal_correlator
CORRELATOR_MUTANTS = $(CORRELATOR_FORMAL)/mutants
CORRELATOR_JOBS ?= 2
CORRELATOR_FILL = sed -e 's|@RTL@|$(abspath rtl)|g' -e 's|@FORMAL@|$(abspath formal/correlator)|g' \
              -e 's|@MUTANTS@|$(abspath $(CORRELATOR_MUTANTS))|g'

.PHONY: proofs-correlator proof-pair-pass correlator-mutants

proofs-correlator: proof-pair-pass
	@echo "proofs-correlator: all proved"

# Write the mutant as the sign-off draws it, on pair_pass alone, and fail unless exactly its lines changed
correlator-mutants:
	rm -rf $(CORRELATOR_MUTANTS)
	mkdir -p $(CORRELATOR_MUTANTS)
	sed -e "s/^module sswd_correlator_control (/module sswd_correlator_control_m95 (/" \
	    -e "/Hold the pair product/,/^    end$$/{" \
	    -e "/^            pair_pass <= pass3;$$/d" \
	    -e "s/^        if (op3 == 2'd1) begin$$/        pair_pass <= (op3 == 2'd1) ? pair_pass : pass3;\n&/" \
	    -e "}" rtl/sswd_correlator_control.v > $(CORRELATOR_MUTANTS)/sswd_correlator_control_m95.v
	@removed=$$(diff rtl/sswd_correlator_control.v $(CORRELATOR_MUTANTS)/sswd_correlator_control_m95.v | grep -c '^<'); \
	added=$$(diff rtl/sswd_correlator_control.v $(CORRELATOR_MUTANTS)/sswd_correlator_control_m95.v | grep -c '^>'); \
	echo "correlator-mutants: sswd_correlator_control_m95 removes $$removed lines, adds $$added"; \
	test $$removed -eq 2 -a $$added -eq 2
	sed -e '/^endmodule/{' -e 'r formal/correlator/pair_pass_shadow.sv' -e 'd' -e '}' rtl/sswd_correlator_control.v \
	    > $(CORRELATOR_MUTANTS)/sswd_correlator_control_shadow.v
	echo endmodule >> $(CORRELATOR_MUTANTS)/sswd_correlator_control_shadow.v

# The shadow check on the design, then mutant 95 against the design from a start of zeros
proof-pair-pass: correlator-mutants
	rm -rf $(CORRELATOR_FORMAL)/pair_pass
	mkdir -p $(CORRELATOR_FORMAL)/pair_pass
	$(CORRELATOR_FILL) formal/correlator/pair_pass.sby > $(CORRELATOR_FORMAL)/pair_pass/pair_pass.sby
	cd $(CORRELATOR_FORMAL)/pair_pass && sby -f -j $(CORRELATOR_JOBS) pair_pass.sby shadow miter > pair_pass.log 2>&1; \
	    grep -E 'summary: +(successful|reached|unreached|failed)|DONE' pair_pass.log; \
	    test "$$(cat pair_pass_shadow/status pair_pass_miter/status 2>/dev/null | cut -d' ' -f1 | tr '\n' ' ')" = "PASS PASS "
