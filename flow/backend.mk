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

# The release run, make signoff: rebuild sswd, sswd42, sswd_compact and
# sswd_lp from the patched copy of the RTL to GDS, compare sswd_lp's RTL with
# sswd_compact's on every bench run (make lp-compare) and its abstract with
# sswd_compact's (make compare-lef), and sign off and check all four layouts.
#
# Structure. The patched copies (make id-source) are written once, before any
# build starts, since every synthesis reads them.
# The rest runs as parts, side by side wherever one does not need another.
# Each part is a make of its own, pinned to its cores, with its output in
# $(SIGNOFF_LOGS)/PART.log and its result in PART.status. The console shows a
# line as each part starts and ends, then the sign-off verdicts and a table
# of the parts. A part runs once the parts that it waits for have ended, and
# only if those that it needs have passed; one that is not run counts as
# failed. Every other part runs, and make signoff fails at the end if any
# part failed.
#
#   part           make (CONFIG=B)       needs       also waits for
#   build-B        signoff-build         id-source   -
#   run-B          signoff-run           build-B     -
#   reports-B      signoff-reports       build-B     run-B
#   checks-B       signoff-checks        build-B     -
#   compare-lp     lp-compare            id-source   -
#   lef-lp         compare-lef,          build-sswd_lp,
#                  sswd_lp               build-sswd_compact
#
# Sign-off runs go one at a time: the run parts take the lock $(SIGNOFF_LOCK)
# with flock.
#
# CPU plan, 15 cores. Each build runs in a lane of its own (SIGNOFF_CPUS_B);
# taskset pins every tool of its parts to it. The layout
# stages keep eight threads (PNR_THREADS), with which the releases were
# built, on the lane's cores. The sign-off run runs a dozen tools at once and
# is the serial path (four runs of 15 to 35 minutes), so it may use all 15
# cores (SIGNOFF_RUN_CPUS), beside the lanes, whose parts run at a lower
# priority (nice 5) and take the cycles that it leaves.
#   cores 0-3    sswd
#   cores 4-7    sswd42
#   cores 8-11   sswd_compact
#   cores 12-14  sswd_lp and the comparison of its RTL
#
# Memory, 47 GB. Seen on this machine: a sign-off run up to about 20 GB, a
# layout stage up to 5.1 GB (clock trees), a timing session 1.2 GB, and the
# rec_clk check four of those at once. The four builds take about 20 GB
# together; later, one sign-off run with the lanes' checks and reports stays
# near 40 GB at worst, when two lanes' rec_clk checks meet that run.
#
# SIGNOFF_PART_MAKE is the make that runs a part; a test of this structure
# may give a stand-in that builds nothing.
SIGNOFF_BASES = sswd sswd42 sswd_compact sswd_lp
SIGNOFF_CPUS_sswd ?= 0-3
SIGNOFF_CPUS_sswd42 ?= 4-7
SIGNOFF_CPUS_sswd_compact ?= 8-11
SIGNOFF_CPUS_sswd_lp ?= 12-14
SIGNOFF_RUN_CPUS ?= 0-14
SIGNOFF_LANE_NICE ?= 5
SIGNOFF_LOGS = $(BUILD)/signoff-logs
SIGNOFF_LOCK = $(BUILD)/signoff.lock
SIGNOFF_PART_MAKE ?= $(MAKE) -j1 -S --no-print-directory
SIGNOFF_RUNS = $(addprefix run-,$(SIGNOFF_BASES))
SIGNOFF_PARTS = id-source compare-lp lef-lp $(foreach base,$(SIGNOFF_BASES),build-$(base) run-$(base) reports-$(base) checks-$(base))
signoff_lane = BACKEND_CPUS=$(SIGNOFF_CPUS_$(1)) REPORT_CPUS=$(SIGNOFF_CPUS_$(1))

.PHONY: signoff signoff-build signoff-checks signoff-reports $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(words $(SIGNOFF_PARTS)) parts, logs in $(SIGNOFF_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(SIGNOFF_PARTS)) $(addprefix signoff-part-,$(SIGNOFF_PARTS)); \
	echo "signoff: sign-off verdicts"; \
	for part in $(SIGNOFF_RUNS); do \
	  grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$part.log 2>/dev/null || echo "$$part: no verdict"; done; \
	echo "signoff: parts"; failed=0; \
	for part in $(SIGNOFF_PARTS); do \
	  result=$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null || echo "no result"); \
	  printf '  %-26s %s\n' $$part "$$result"; \
	  case "$$result" in PASS*) ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "signoff: $$(( $(words $(SIGNOFF_PARTS)) - failed )) of $(words $(SIGNOFF_PARTS)) parts passed in $$(( ($$(date +%s) - start) / 60 )) min"; \
	test $$failed -eq 0

# Part $(1): once the parts in $(4) have passed, run make $(3) pinned to the
# cores $(2): under the sign-off lock if $(5) is given, else at a lower
# priority, so that the sign-off run keeps the cores that it shares
define signoff_part
@need=""; for part in $(4); do grep -q '^PASS' $(SIGNOFF_LOGS)/$$part.status 2>/dev/null || need="$$need $$part"; done; \
if [ -n "$$need" ]; then echo "not run, needs$$need" > $(SIGNOFF_LOGS)/$(1).status; \
  echo "signoff: $(1) not run, needs$$need"; exit 0; fi; \
start=$$(date +%s); echo "signoff: $(1) started at $$(date +%H:%M)"; \
if $(if $(5),flock $(SIGNOFF_LOCK) ,nice -n $(SIGNOFF_LANE_NICE) )sh -c "$(if $(5),date +'signoff: sign-off lock taken at %H:%M:%S'; )taskset -c $(2) $(SIGNOFF_PART_MAKE) $(3)" \
  > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
echo "$$result, $$minutes min" > $(SIGNOFF_LOGS)/$(1).status; \
echo "signoff: $(1) $$result after $$minutes min ($(SIGNOFF_LOGS)/$(1).log)"
endef

signoff-part-id-source:
	$(call signoff_part,id-source,$(SIGNOFF_RUN_CPUS),id-source)

signoff-part-compare-lp: signoff-part-id-source
	$(call signoff_part,compare-lp,$(SIGNOFF_CPUS_sswd_lp),lp-compare,id-source)

signoff-part-lef-lp: signoff-part-build-sswd_lp signoff-part-build-sswd_compact
	$(call signoff_part,lef-lp,$(SIGNOFF_CPUS_sswd_lp),compare-lef CONFIG=sswd_lp,build-sswd_lp build-sswd_compact)

define signoff_base_parts
signoff-part-build-$(1): signoff-part-id-source
	$$(call signoff_part,build-$(1),$$(SIGNOFF_CPUS_$(1)),signoff-build CONFIG=$(1) $$(call signoff_lane,$(1)),$$(if $$(filter $$(COPY_BUILDS),$(1)),id-source))
signoff-part-run-$(1): signoff-part-build-$(1)
	$$(call signoff_part,run-$(1),$$(SIGNOFF_RUN_CPUS),signoff-run CONFIG=$(1),build-$(1),lock)
signoff-part-reports-$(1): signoff-part-run-$(1)
	$$(call signoff_part,reports-$(1),$$(SIGNOFF_CPUS_$(1)),signoff-reports CONFIG=$(1) $$(call signoff_lane,$(1)),build-$(1))
signoff-part-checks-$(1): signoff-part-build-$(1)
	$$(call signoff_part,checks-$(1),$$(SIGNOFF_CPUS_$(1)),signoff-checks CONFIG=$(1) $$(call signoff_lane,$(1)),build-$(1))
endef
$(foreach base,$(SIGNOFF_BASES),$(eval $(call signoff_base_parts,$(base))))

# Rebuild one configuration to GDS, with the SRAM views that sign-off reads,
# the hand-off views and the pictures
signoff-build:
	rm -rf $(FLOW_BUILD) $(CHECK_DIR) $(REPORT_DIR) $(LOAD_DIR) $(POWER_TABLE)
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory macro-views
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory picture
	$(MAKE) --no-print-directory unit-picture
	$(MAKE) --no-print-directory clock-picture
	$(MAKE) --no-print-directory congestion-map

# The own checks of the final layout: floorplan and pin order, the load steps
# on rec_clk, the equivalence of the routed netlist and the back-end checks,
# and the bench's check of the core reset on pclk (make reset-crossing), going
# on after a failure
signoff-checks:
	status=0; $(MAKE) --no-print-directory check-floorplan || status=1; \
	  $(MAKE) --no-print-directory check-rec-clk || status=1; \
	  $(MAKE) --no-print-directory equiv-final || status=1; \
	  $(MAKE) --no-print-directory backend-checks || status=1; $(MAKE) --no-print-directory reset-crossing || status=1; exit $$status

# The power by unit and the timing reports, from the sign-off run's output,
# and for sswd_lp the clock-gating check of the correlator's gates
signoff-reports:
	status=0; $(MAKE) --no-print-directory power-units || status=1; \
	  $(MAKE) --no-print-directory timing-reports || status=1; \
	  $(if $(filter sswd_lp,$(CONFIG)),$(MAKE) --no-print-directory gate-check || status=1;) exit $$status

# Setup and hold at the enables of sswd_lp's correlator gates, SS and FF in
# the functional mode, one session each (scripts/gate_check.tcl)
.PHONY: gate-check
gate-check: $(LAYOUT)/final/sswd.gds
	mkdir -p $(CHECK_DIR)
	status=0; for corner in slow fast; do \
	  GATE_MODE=func GATE_CORNER=$$corner GATE_NETLIST=$(LAYOUT)/final/sswd.v GATE_SPEF=$(CHECK_SPEF) \
	    PLATFORM_DIR=$(PLATFORM_DIR) sta -no_init -exit scripts/gate_check.tcl > $(CHECK_DIR)/gate_check_$$corner.log 2>&1 || status=1; \
	  grep -E '^gate_check' $(CHECK_DIR)/gate_check_$$corner.log; \
	  grep -q '^gate_check: worst' $(CHECK_DIR)/gate_check_$$corner.log || status=1; \
	done; exit $$status

# Rebuild one configuration to GDS, then run sign-off, the power by unit, the
# own checks and the timing reports, going on after a failure once the layout
# is built
signoff-config:
	$(MAKE) --no-print-directory signoff-build
	status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory power-units || status=1; \
	  $(MAKE) --no-print-directory signoff-checks || status=1; \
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
