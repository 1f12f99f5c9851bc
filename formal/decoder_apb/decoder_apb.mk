# Proofs of mutants 7, 91 and 9: decoder prefetch and configuration handshake

DECODER_APB_FORMAL ?= $(BUILD)/formal_decoder_apb
DECODER_APB_MUTANTS = $(DECODER_APB_FORMAL)/mutants
DECODER_APB_JOBS ?= 2
DECODER_APB_FILL = sed -e 's|@RTL@|$(abspath rtl)|g' -e 's|@FORMAL@|$(abspath formal/decoder_apb)|g' \
              -e 's|@MUTANTS@|$(abspath $(DECODER_APB_MUTANTS))|g'

.PHONY: proofs-decoder-apb proof-prefetch proof-handshake prefetch-witness decoder-apb-mutants

proofs-decoder-apb: proof-prefetch prefetch-witness proof-handshake
	@echo "proofs-decoder-apb: all proved"

# Write each mutant as the sign-off draws it, and fail unless exactly its line changed
decoder-apb-mutants:
	rm -rf $(DECODER_APB_MUTANTS)
	mkdir -p $(DECODER_APB_MUTANTS)
	sed -e "s/^module sswd_decoder_control #(/module sswd_decoder_control_m7 #(/" \
	    -e "s/if (next_cycle >= START1 - 7'd8 \&\& /if ((next_cycle | 7'd4) >= START1 - 7'd8 \&\& /" \
	    rtl/sswd_decoder_control.v > $(DECODER_APB_MUTANTS)/sswd_decoder_control_m7.v
	sed -e "s/^module sswd_decoder_control #(/module sswd_decoder_control_m91 #(/" \
	    -e "s/if (next_cycle >= PERIOD - 7'd8 \&\& /if (1'b1 \&\& /" \
	    rtl/sswd_decoder_control.v > $(DECODER_APB_MUTANTS)/sswd_decoder_control_m91.v
	sed -e "s/^module sswd_apb_bus (/module sswd_apb_bus_m9 (/" \
	    -e "s/if (cfg_request \& (cfg_done | core_rst_pclk)) begin/if (1'b0) begin/" \
	    rtl/sswd_apb_bus.v > $(DECODER_APB_MUTANTS)/sswd_apb_bus_m9.v
	sed -e "s/^module sswd_apb (/module sswd_apb_m9 (/" -e "s/sswd_apb_bus u_bus (/sswd_apb_bus_m9 u_bus (/" \
	    rtl/sswd_apb.v > $(DECODER_APB_MUTANTS)/sswd_apb_m9.v
	@for pair in sswd_decoder_control:m7 sswd_decoder_control:m91 sswd_apb_bus:m9 sswd_apb:m9; do \
	    name=$${pair%%:*}; changed=$$(diff rtl/$$name.v $(DECODER_APB_MUTANTS)/$${name}_$${pair##*:}.v | grep -c '^<'); \
	    echo "decoder-apb-mutants: $${name}_$${pair##*:} changes $$changed lines"; \
	    test $$changed -eq 2 || exit 1; \
	done

# Mutants 7 and 91 against the design, then where a differing word could go,
# at 21 and 42 lanes
PREFETCH_LANES = 21 42
PREFETCH_TASKS = $(foreach lanes,$(PREFETCH_LANES),miter7_$(lanes) miter91_$(lanes) use_$(lanes) \
                 miter7_reach_$(lanes) use_reach_$(lanes))

proof-prefetch: decoder-apb-mutants
	rm -rf $(DECODER_APB_FORMAL)/prefetch
	mkdir -p $(DECODER_APB_FORMAL)/prefetch
	$(DECODER_APB_FILL) formal/decoder_apb/prefetch.sby > $(DECODER_APB_FORMAL)/prefetch/prefetch.sby
	cd $(DECODER_APB_FORMAL)/prefetch && sby -f -j $(DECODER_APB_JOBS) prefetch.sby $(PREFETCH_TASKS) > prefetch.log 2>&1; \
	    grep -E 'summary: +(successful|reached|unreached|failed)|DONE' prefetch.log; \
	    failed=0; \
	    for task in $(PREFETCH_TASKS); do \
	        status=$$(cut -d' ' -f1 prefetch_$$task/status 2>/dev/null); \
	        echo "proof-prefetch: $$task $${status:-no result}"; \
	        [ "$$status" = PASS ] || failed=1; \
	    done; \
	    test $$failed -eq 0

# Drive the prefetch monitors through a run and a reset in the window, in
# simulation, at each lane count
prefetch-witness: decoder-apb-mutants
	@failed=0; \
	for lanes in $(PREFETCH_LANES); do \
	    folder=$(DECODER_APB_FORMAL)/witness$$lanes; \
	    rm -rf $$folder $$folder.log; \
	    echo "prefetch-witness: $$lanes lanes"; \
	    verilator --binary --timing --build-jobs $(DECODER_APB_JOBS) -Wno-fatal -Wno-lint -Wno-style --assert \
	        --top-module prefetch_witness -GLANES=$$lanes -Mdir $$folder formal/decoder_apb/prefetch_witness.sv \
	        formal/decoder_apb/prefetch_miter.sv formal/decoder_apb/prefetch_use.sv rtl/sswd_decoder_control.v \
	        $(DECODER_APB_MUTANTS)/sswd_decoder_control_m7.v $(DECODER_APB_MUTANTS)/sswd_decoder_control_m91.v \
	        > $$folder.log 2>&1 || { tail -n 20 $$folder.log; failed=1; continue; }; \
	    $$folder/Vprefetch_witness | grep -v '^- ' | tee -a $$folder.log; \
	    grep -q '^PREFETCH WITNESS PASS' $$folder.log || failed=1; \
	done; \
	test $$failed -eq 0

# The configuration handshake as designed and with mutant 9, at any edge order
proof-handshake: decoder-apb-mutants
	rm -rf $(DECODER_APB_FORMAL)/handshake
	mkdir -p $(DECODER_APB_FORMAL)/handshake
	$(DECODER_APB_FILL) formal/decoder_apb/config_handshake.sby > $(DECODER_APB_FORMAL)/handshake/config_handshake.sby
	cd $(DECODER_APB_FORMAL)/handshake && sby -f -j $(DECODER_APB_JOBS) config_handshake.sby design mutant design_cover mutant_cover \
	    > handshake.log 2>&1; \
	    grep -E 'summary: +(successful|reached|unreached|failed)|DONE' handshake.log; \
	    test "$$(cat config_handshake_design/status config_handshake_mutant/status \
	        config_handshake_design_cover/status config_handshake_mutant_cover/status 2>/dev/null \
	        | cut -d' ' -f1 | tr '\n' ' ')" = "PASS PASS PASS PASS "
