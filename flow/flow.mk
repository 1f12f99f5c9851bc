# SSWD flow through placement

FLOW_BUILD = $(BUILD)/$(CONFIG)
SIGNOFF_CONFIG = signoff/$(CONFIG).toml
CONFIG_SUFFIX = $(if $(filter sswd,$(CONFIG)),,-$(CONFIG))
FLOW_SETTINGS = $(strip flow/settings.tcl $(if $(filter sswd_lp,$(CONFIG)),flow/settings_sswd_compact.tcl) $(wildcard flow/settings_$(CONFIG).tcl))
DESIGN_JSON = $(if $(filter sswd,$(CONFIG)),design.json,designs/$(CONFIG).json)
DESIGN_DEFINES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
FROZEN_RTL_FILES = $(sort $(wildcard rtl/*.v))

# Every build lays out the patched copy of the RTL with the ID register
# (flow/id_eco.mk), which make writes before its synthesis; sswd_lp that copy
# with the correlator's clock gate (id-source/lp)
COPY_BUILDS = sswd sswd42 sswd_compact sswd_lp
COPY_BUILD = $(filter $(COPY_BUILDS),$(CONFIG))
COPY_RTL = $(if $(filter sswd_lp,$(CONFIG)),$(BUILD)/id-source/lp/rtl,$(BUILD)/id-source/rtl)
RTL_FILES = $(if $(COPY_BUILD),$(patsubst rtl/%,$(COPY_RTL)/%,$(FROZEN_RTL_FILES)),$(FROZEN_RTL_FILES))
# The copy's RTL digest orders synthesis after make id-source; the stamp
# reads the RTL and the defines only, so that a change of the bench or of the
# tests that a design description lists leaves the layout as it is
SYNTH_SOURCE = $(if $(COPY_BUILD),$(if $(filter sswd_lp,$(CONFIG)),$(BUILD)/id-source/lp/rtl.sha,$(BUILD)/id-source/rtl.sha))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
PLACE_SCRIPTS = $(FLOW_SETTINGS) flow/open.tcl $(FUNC_SDC) $(SHIFT_SDC)
PLACE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_CONFIG=$(CONFIG)
PLACE_LOGS = $(FLOW_BUILD)/logs
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth floorplan place place-pictures check-floorplan equiv early macro-views

# Run one stage script of the layout on the build's cores (BACKEND_CPUS, as
# the back end), keep its log and show its own lines
define place_stage
	mkdir -p $(PLACE_LOGS)
	$(PLACE_ENV) taskset -c $(BACKEND_CPUS) $(RUN_PNR) flow/$(1).tcl > $(PLACE_LOGS)/$(1).log 2>&1 || (tail -30 $(PLACE_LOGS)/$(1).log; exit 1)
	grep -E '^$(1):' $(PLACE_LOGS)/$(1).log || true
endef

# Record the content of a stage's inputs. The stamp is rewritten only when that
# content changes, so a build folder kept from an earlier checkout is redone
# where its inputs differ, not where their dates do.
STAMPS = $(FLOW_BUILD)/stamps

.PHONY: FORCE
FORCE:

define content_stamp
$(or $(4),$(STAMPS))/$(1).sha: FORCE $(3)
	@mkdir -p $(or $(4),$(STAMPS))
	@new=$$@.new.$$$$$$$$; sha256sum $(2) $(3) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk scripts/unit_cells.py scripts/sync_registers.py,$(SYNTH_SOURCE) $(STAMPS)/defines.txt))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(PLACE_SCRIPTS),$(STAMPS)/synth.sha))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(PLACE_SCRIPTS),$(STAMPS)/floorplan.sha))
$(eval $(call content_stamp,scan_swap,flow/scan_swap.tcl $(PLACE_SCRIPTS),$(STAMPS)/pdn.sha))
$(eval $(call content_stamp,place,flow/place.tcl $(PLACE_SCRIPTS),$(STAMPS)/scan_swap.sha))
$(eval $(call content_stamp,scan_stitch,flow/scan_stitch.tcl $(PLACE_SCRIPTS),$(STAMPS)/place.sha))
$(eval $(call content_stamp,place_repair,flow/place_repair.tcl $(PLACE_SCRIPTS),$(STAMPS)/scan_stitch.sha))

# The build's defines, rewritten only when they change
$(STAMPS)/defines.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo '$(DESIGN_DEFINES)' > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis, with the cell count of each unit and the synchronizers' names
synth: $(FLOW_BUILD)/synth/sswd.v

$(FLOW_BUILD)/synth/sswd.v: $(STAMPS)/synth.sha
	mkdir -p $(FLOW_BUILD)/synth
	$(RUN_SYNTH) out=$(FLOW_BUILD)/synth sdc=$(FUNC_SDC) rtl=$(subst $(space),$(comma),$(RTL_FILES)) \
	  > $(FLOW_BUILD)/synth/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/synth/synth.log; exit 1)
	$(PYTHON) scripts/sync_registers.py sswd $(RTL_FILES) > $(FLOW_BUILD)/synth/sync_instances.txt
	$(PYTHON) scripts/unit_cells.py $@ > $(FLOW_BUILD)/synth/unit_cells.rpt
	cat $(FLOW_BUILD)/synth/unit_cells.rpt

# Floorplan: die, macros, pins, taps
floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth/sswd.v $(STAMPS)/floorplan.sha
	$(call place_stage,floorplan)

# Power grid
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(STAMPS)/pdn.sha
	$(call place_stage,pdn)

# Scan flops in place of the plain ones
$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/pdn.odb $(STAMPS)/scan_swap.sha
	$(call place_stage,scan_swap)

# Global placement
$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/scan_swap.odb $(STAMPS)/place.sha
	$(call place_stage,place)

# Scan chains stitched by location
$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/place.odb $(STAMPS)/scan_stitch.sha
	$(call place_stage,scan_stitch)

# Placement repair, checks, reports and the placed DEF; stop on a constraint
# that matches nothing in either mode
$(FLOW_BUILD)/place_repair.odb: $(FLOW_BUILD)/scan_stitch.odb $(STAMPS)/place_repair.sha
	$(call place_stage,place_repair)
	@if grep -E 'STA-0363|STA-0471|not found' $(PLACE_LOGS)/place_repair.log; then \
	  echo "place_repair: a constraint matches nothing"; rm -f $@; exit 1; fi

place: $(FLOW_BUILD)/place_repair.odb place-pictures

# Pictures of the placed layout and its congestion, drawn by OpenROAD from the DEF
place-pictures: $(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/place_repair.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FLOW_BUILD)/placed.def \
	  PICTURE_PREFIX=$(FLOW_BUILD)/placed openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(PLACE_LOGS)/picture.log 2>&1 || (tail -20 $(PLACE_LOGS)/picture.log; exit 1)

# The placed design and the flow's settings against the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place_repair.odb
	$(PLACE_ENV) $(RUN_PNR) scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_BUILD)/place_repair.odb
	$(RUN_EQUIV)

# SRAM views without internal power, for sign-off's power and IR analysis
MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32
MACRO_VIEWS = $(foreach macro,$(MACRO_NAMES),$(FLOW_BUILD)/macro_views/$(macro).lib)
macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: scripts/strip_internal_power.py
	mkdir -p $(FLOW_BUILD)/macro_views
	$(PYTHON) scripts/strip_internal_power.py --out $(FLOW_BUILD)/macro_views \
	  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Constraints and taps of the placed DEF in both modes
early: $(FLOW_BUILD)/place_repair.odb $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def --out $(BUILD)/signoff-early$(CONFIG_SUFFIX)

# Trial global route of the clock-tree stage and its congestion map, to judge
# the floorplan before detailed routing; it changes no stage
.PHONY: trial-route
trial-route: $(FLOW_BUILD)/cts.odb flow/trial_route.tcl flow/congestion_map.py
	$(PLACE_ENV) taskset -c $(BACKEND_CPUS) $(RUN_PNR) flow/trial_route.tcl > $(PLACE_LOGS)/trial_route.log 2>&1; \
	  status=$$?; grep -E '^trial_route:' $(PLACE_LOGS)/trial_route.log; \
	  test -s $(FLOW_BUILD)/trial/route_guides.txt || { tail -20 $(PLACE_LOGS)/trial_route.log; exit 1; }; \
	  $(PYTHON) flow/congestion_map.py --guides $(FLOW_BUILD)/trial/route_guides.txt \
	    --def $(FLOW_BUILD)/trial/global_route.def --platform $(PLATFORM_DIR) \
	    --out $(FLOW_BUILD)/trial/congestion.png > $(FLOW_BUILD)/trial/congestion.log || status=1; \
	  grep -vE '^congestion_map: (read|gcell|power grid|capacity)' $(FLOW_BUILD)/trial/congestion.log | head -60; exit $$status
