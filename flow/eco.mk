# SSWD release 1.1: ECO on the released layout, its checks and sign-off

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) ECO_BUILD=$(ECO_BUILD)
ECO_LOGS = $(ECO_BUILD)/logs
ECO_STAMPS = $(ECO_BUILD)/stamps
LOAD_DIR = $(BUILD)/rec-clk-load
LOAD_MODES = func shift
LOAD_CORNERS = slow fast

.PHONY: eco-rec-clk eco-source check-rec-clk rec-clk-before signoff-eco-run equiv-eco

# Give rec_clk its own driver on the released routed database, then fill,
# extract and stream it with the frozen finish script
eco-rec-clk: $(ECO_BUILD)/final/sswd.gds

$(eval $(call content_stamp,rec_clk_eco,flow/rec_clk_eco.tcl $(STAGE_SCRIPTS),$(STAMPS)/finish.sha,$(ECO_STAMPS)))
$(eval $(call content_stamp,eco_finish,flow/finish.tcl flow/gds_merge.py $(STAGE_SCRIPTS),$(ECO_STAMPS)/rec_clk_eco.sha,$(ECO_STAMPS)))

$(ECO_BUILD)/rec_clk_eco.odb: $(FLOW_BUILD)/final/sswd.gds $(ECO_STAMPS)/rec_clk_eco.sha
	mkdir -p $(ECO_LOGS)
	$(ECO_ENV) taskset -c $(BACKEND_CPUS) $(RUN_PNR) flow/rec_clk_eco.tcl > $(ECO_LOGS)/rec_clk_eco.log 2>&1 \
	  || (tail -40 $(ECO_LOGS)/rec_clk_eco.log; exit 1)
	grep -E '^rec_clk_eco:' $(ECO_LOGS)/rec_clk_eco.log

$(ECO_BUILD)/final/sswd.gds: $(ECO_BUILD)/rec_clk_eco.odb $(ECO_STAMPS)/eco_finish.sha
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(ECO_BUILD) FINISH_INPUT=rec_clk_eco taskset -c $(BACKEND_CPUS) \
	  $(RUN_PNR) flow/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || (tail -40 $(ECO_LOGS)/finish.log; exit 1)
	grep -E '^finish:|^worst slack|^tns' $(ECO_LOGS)/finish.log

# Step the load on rec_clk from 10 to 100 fF on one layout, each mode and
# corner in a timing session of its own, four side by side
define load_sessions
	mkdir -p $(LOAD_DIR)/$(2); \
	for mode in $(LOAD_MODES); do for corner in $(LOAD_CORNERS); do \
	  LOAD_MODE=$$mode LOAD_CORNER=$$corner LOAD_NETLIST=$(1)/final/sswd.v LOAD_SPEF=$(1)/final/sswd.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/rec_clk_load.tcl \
	    > $(LOAD_DIR)/$(2)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	status=0; for mode in $(LOAD_MODES); do for corner in $(LOAD_CORNERS); do \
	  grep -E '^(rec_clk_load|load|[0-9]+ )' $(LOAD_DIR)/$(2)/$${mode}_$$corner.log; \
	  grep -q '^rec_clk_load: PASS' $(LOAD_DIR)/$(2)/$${mode}_$$corner.log || status=1; \
	done; done; exit $$status
endef

# The ECO's own targets on its layout: judged
check-rec-clk: $(ECO_BUILD)/final/sswd.gds
	$(call load_sessions,$(ECO_BUILD),eco)

# The same steps on the released 1.0 layout: recorded beside them, not judged
rec-clk-before: $(FLOW_BUILD)/final/sswd.gds
	-$(call load_sessions,$(FLOW_BUILD),release_1_0)
	@echo "rec_clk_load: the 1.0 layout's figures are recorded in $(LOAD_DIR)/release_1_0, not judged"

# The bench of the ECO: a copy of tb/, model/ and tests/cases/ with the patches
# of eco/ applied, read from the copy's own cases folder, and a design
# description that names it
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: design.json $(ECO_PATCHES) $(wildcard tb/*.sv) $(wildcard model/*.py) scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i 's|^string          cases_dir = "tests/cases";|string          cases_dir = "$(ECO_SOURCE)/tests/cases";|' $(ECO_SOURCE)/tb/sswd_tb_player.sv
	grep -q 'cases_dir = "$(ECO_SOURCE)/tests/cases"' $(ECO_SOURCE)/tb/sswd_tb_player.sv
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SOURCE) > $@

# Sign-off of the ECO's layout against the same locked limits
signoff-eco-run: $(ECO_BUILD)/final/sswd.gds $(ECO_SOURCE)/design.json macro-views
	signoff run signoff/sswd-eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# Equivalence of the ECO's routed netlist with the frozen RTL
equiv-eco: $(ECO_BUILD)/final/sswd.gds
	EQUIV_NETLIST=$(ECO_BUILD)/final/sswd.v EQUIV_WORK=$(ECO_BUILD)/equiv $(RUN_EQUIV)
