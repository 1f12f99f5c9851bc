# SSWD back end: clock trees, routing, ECO, fill and GDS, hand-off views, sign-off

include tools/sim.mk

# Run each stage on eight threads, pinned to its own cores
BACKEND_CPUS ?= 7-14
STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_CONFIG=$(CONFIG)
RUN_STAGE = $(STAGE_ENV) taskset -c $(BACKEND_CPUS) $(RUN_PNR)
STAGE_SCRIPTS = $(FLOW_SETTINGS) flow/scenes.tcl $(wildcard constraints/*.sdc)
LOG_DIR = $(FLOW_BUILD)/logs
SIGNOFF_OUT ?= $(BUILD)/signoff-full$(CONFIG_SUFFIX)
SIGNOFF_FLAGS ?=
CHECK_DIR = $(BUILD)/backend$(CONFIG_SUFFIX)
CHECK_SPEF ?= $(LAYOUT)/final/sswd.spef
CHECK_CORNERS = slow typical fast
CHECK_MODES = func shift
SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*

.PHONY: cts route eco finish picture signoff signoff-run backend-checks
.PHONY: check-clocks check-vt check-scan check-rec-clk equiv-final clock-picture congestion-map

# Run a stage script, keep its log, and show its own lines
define run_stage
	mkdir -p $(LOG_DIR)
	$(RUN_STAGE) $(1) > $(LOG_DIR)/$(2).log 2>&1 || (tail -40 $(LOG_DIR)/$(2).log; exit 1)
	grep -E '^$(firstword $(subst _, ,$(2))):|^worst slack|^tns' $(LOG_DIR)/$(2).log || true
endef

# Record each stage's inputs by content, like the placement stages
$(eval $(call content_stamp,cts,flow/cts.tcl $(STAGE_SCRIPTS),$(STAMPS)/place_repair.sha))
$(eval $(call content_stamp,route,flow/route.tcl $(STAGE_SCRIPTS),$(STAMPS)/cts.sha))
$(eval $(call content_stamp,eco,flow/eco.tcl $(STAGE_SCRIPTS),$(STAMPS)/route.sha))
$(eval $(call content_stamp,finish,flow/finish.tcl flow/gds_merge.py $(STAGE_SCRIPTS),$(STAMPS)/eco.sha))

# Clock trees
cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place_repair.odb $(STAMPS)/cts.sha
	$(call run_stage,flow/cts.tcl,cts)

# Global and detailed routing with timing repair
route: $(FLOW_BUILD)/route.odb

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb $(STAMPS)/route.sha
	$(call run_stage,flow/route.tcl,route)

# ECO on the routed design for the last violations
eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(STAMPS)/eco.sha
	$(call run_stage,flow/eco.tcl,eco)

# Fill, final database, DEF, netlist, parasitics and GDS
finish: $(FLOW_BUILD)/final/sswd.gds

$(FLOW_BUILD)/final/sswd.gds: $(FLOW_BUILD)/eco.odb $(STAMPS)/finish.sha
	$(call run_stage,flow/finish.tcl,finish)

# Picture of the routed block, one for each build
PICTURE_SUFFIX = $(subst -,_,$(CONFIG_SUFFIX))
picture: $(LAYOUT)/final/sswd.gds
	klayout -zz -r flow/layout_picture.py -rd gds=$(LAYOUT)/final/sswd.gds \
	  -rd out=doc/layout$(PICTURE_SUFFIX).png -rd width=900 -rd height=620

# Clock skew and insertion delay at every mode and corner, one session each
check-clocks: $(LAYOUT)/final/sswd.gds
	mkdir -p $(CHECK_DIR)
	status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_NETLIST=$(LAYOUT)/final/sswd.v CHECK_SPEF=$(CHECK_SPEF) \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/check_clocks.tcl \
	    > $(CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(check_clocks|clk_|pclk|crossing|clock |output hold)' $(CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	done; done; exit $$status

# SLVT share of the logic cells
check-vt: $(LAYOUT)/final/sswd.gds
	$(PYTHON) scripts/check_vt_share.py $(LAYOUT)/final/sswd.def

# Scan shift through every chain of the routed netlist in Verilator
check-scan: $(LAYOUT)/final/sswd.gds
	mkdir -p $(CHECK_DIR)/scan
	$(PYTHON) scripts/cell_models.py --libs "$(SLOW_LIBS)" --out $(CHECK_DIR)/scan/cells.v
	$(PYTHON) scripts/scan_chains.py $(LAYOUT)/final/sswd.v --libs "$(SLOW_LIBS)" --out $(CHECK_DIR)/scan/scan_chains.svh
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module scan_shift_tb -I$(CHECK_DIR)/scan --Mdir $(CHECK_DIR)/scan/obj -j 2 --build-jobs 2 \
	  $(CHECK_DIR)/scan/cells.v tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_32x46.v \
	  tb/macros/fakeram7_256x32.v $(LAYOUT)/final/sswd.v scripts/scan_shift_tb.sv > $(CHECK_DIR)/scan/build.log 2>&1 \
	  || (tail -20 $(CHECK_DIR)/scan/build.log; exit 1)
	$(CHECK_DIR)/scan/obj/Vscan_shift_tb

# The project's own checks on the final layout
backend-checks:
	status=0; for check in check-clocks check-vt check-scan check-reset check-views; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Rebuild both configurations from a clean checkout, one after the other,
# hold them to the releases that the ECO starts from, then apply the release
# 2.1 ECO to each released layout and sign it off (flow/id_eco.mk), going on
# after a failure
signoff:
	status=0; for config in $(CONFIGS); do \
	  $(MAKE) --no-print-directory signoff-config CONFIG=$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory release-check || status=1; \
	for config in $(CONFIGS); do \
	  $(MAKE) --no-print-directory id-signoff-config CONFIG=$$config || status=1; \
	done; exit $$status

# Rebuild one configuration to GDS, then run sign-off, the power by unit, the
# own checks, the load steps on rec_clk, the equivalence of the routed netlist
# and the timing reports
signoff-config:
	rm -rf $(FLOW_BUILD) $(CHECK_DIR) $(REPORT_DIR) $(LOAD_DIR) $(POWER_TABLE)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory picture
	$(MAKE) --no-print-directory unit-picture
	$(MAKE) --no-print-directory clock-picture
	$(MAKE) --no-print-directory congestion-map
	status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory power-units || status=1; \
	  $(MAKE) --no-print-directory check-floorplan || status=1; \
	  $(MAKE) --no-print-directory check-rec-clk || status=1; \
	  $(MAKE) --no-print-directory equiv-final || status=1; \
	  $(MAKE) --no-print-directory backend-checks || status=1; \
	  $(MAKE) --no-print-directory timing-reports || status=1; exit $$status

signoff-run: $(FLOW_BUILD)/final/sswd.gds macro-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# Power at the workload by unit, from the sign-off's power of each instance.
# It reads the sign-off output alone and never starts the flow.
.PHONY: power-units
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_TABLE ?= $(BUILD)/power-units$(CONFIG_SUFFIX).rst
power-units:
	$(PYTHON) scripts/power_units.py --signoff $(POWER_SIGNOFF) --config $(SIGNOFF_CONFIG) --out $(POWER_TABLE)

# Picture of the placed block by unit, with the macros named. It reads the DEF
# that finish wrote and never starts the flow.
.PHONY: unit-picture
unit-picture: $(LAYOUT)/final/sswd.def flow/unit_picture.py $(FLOW_SETTINGS)
	klayout -zz -r flow/unit_picture.py -rd def_file=$(LAYOUT)/final/sswd.def -rd platform=$(PLATFORM_DIR) \
	  -rd settings_file=$(subst $(space),$(comma),$(FLOW_SETTINGS)) -rd out=doc/layout_units$(PICTURE_SUFFIX).png -rd width=900

# Picture of the routed clock trees, coloured by tree. It reads the DEF that
# finish wrote and never starts the flow.
clock-picture: $(LAYOUT)/final/sswd.def flow/clock_picture.py
	klayout -zz -r flow/clock_picture.py -rd def_file=$(LAYOUT)/final/sswd.def -rd platform=$(PLATFORM_DIR) \
	  -rd out=doc/layout_clocks$(PICTURE_SUFFIX).png -rd width=900

# Congestion map of the global route, from the router's guides
congestion-map: $(LAYOUT)/final/sswd.gds flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --guides $(LAYOUT)/reports/route_guides.txt --def $(LAYOUT)/final/sswd.def \
	  --platform $(PLATFORM_DIR) --out doc/layout_congestion$(PICTURE_SUFFIX).png

# Step the load on rec_clk from 10 to 100 fF, each mode and corner in a
# timing session of its own, four side by side. The slew is judged up to the
# load limit of flow/rec_clk_limit.tcl, and LOAD_LIMIT may set another for a
# trial.
LOAD_DIR = $(BUILD)/rec-clk-load$(CONFIG_SUFFIX)
LOAD_MODES = func shift
LOAD_CORNERS = slow fast
LOAD_LIMIT ?=
check-rec-clk: $(LAYOUT)/final/sswd.gds
	mkdir -p $(LOAD_DIR)
	for mode in $(LOAD_MODES); do for corner in $(LOAD_CORNERS); do \
	  LOAD_MODE=$$mode LOAD_CORNER=$$corner LOAD_NETLIST=$(LAYOUT)/final/sswd.v LOAD_SPEF=$(CHECK_SPEF) LOAD_LIMIT=$(LOAD_LIMIT) \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/rec_clk_load.tcl \
	    > $(LOAD_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	status=0; for mode in $(LOAD_MODES); do for corner in $(LOAD_CORNERS); do \
	  grep -E '^(rec_clk_load|load|[0-9]+ )' $(LOAD_DIR)/$${mode}_$$corner.log; \
	  grep -q '^rec_clk_load: PASS' $(LOAD_DIR)/$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Equivalence of the routed netlist with the RTL
equiv-final: $(LAYOUT)/final/sswd.gds
	EQUIV_NETLIST=$(LAYOUT)/final/sswd.v EQUIV_WORK=$(LAYOUT)/equiv $(RUN_EQUIV)
