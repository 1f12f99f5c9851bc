# SSWD release 2.1: the ID register, by functional ECO on both released layouts
#
# Not included by the Makefile since release 4.1, which lays out every build
# again from the patched copy (flow/id_source.mk). The ECO, its checks and the
# release checks run at release 4.0's commit 351e97f, whose Makefile includes
# them with the layouts of releases 1.2 and 2.0 that they start from.

# Synthesis of the patched RTL with the frozen synthesis script: the netlist
# that sign-off's equivalence check holds the ECO layout to
ID_BUILD = $(BUILD)/$(CONFIG)-id
ID_SYNTH_STAMPS = $(ID_BUILD)/stamps

.PHONY: id-synth
id-synth: $(ID_BUILD)/synth/sswd.v

$(eval $(call content_stamp,id_synth,$(DESIGN_JSON) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(ID_STAMPS)/id_source.sha,$(ID_SYNTH_STAMPS)))

$(ID_BUILD)/synth/sswd.v: $(ID_SOURCE)/sswd.json $(ID_SYNTH_STAMPS)/id_synth.sha
	mkdir -p $(ID_BUILD)/synth
	$(RUN_SYNTH) out=$(ID_BUILD)/synth sdc=$(FUNC_SDC) rtl=$(subst $(space),$(comma),$(ID_RTL_FILES)) \
	  > $(ID_BUILD)/synth/synth.log 2>&1 || (tail -30 $(ID_BUILD)/synth/synth.log; exit 1)
	$(PYTHON) scripts/unit_cells.py $@ > $(ID_BUILD)/synth/unit_cells.rpt

# The ECO on the build's released routed database: the delta synthesized from
# eco/id_delta.v, its cells and nets as a Tcl list, the ECO stage, then the
# frozen finish script on the stage that it saved
ID_LOGS = $(ID_BUILD)/logs
ID_ENV = ID_BUILD=$(ID_BUILD) ID_DELTA_TCL=$(ID_BUILD)/eco/id_delta.tcl

.PHONY: id-eco id-eco-stop
id-eco: $(ID_BUILD)/final/sswd.gds

$(eval $(call content_stamp,id_delta,eco/id_delta.v $(ID_DELTA_SYNTH_SCRIPT) tools/id_eco_tools.mk $(DESIGN_JSON) scripts/id_eco_cells.py,,$(ID_SYNTH_STAMPS)))
$(eval $(call content_stamp,id_eco,flow/id_eco.tcl eco/released.txt $(STAGE_SCRIPTS),$(ID_SYNTH_STAMPS)/id_delta.sha,$(ID_SYNTH_STAMPS)))
$(eval $(call content_stamp,id_route,flow/id_eco_route.tcl flow/id_eco_join.tcl flow/id_eco_timing.tcl scripts/id_held_nets.py scripts/id_join_nets.py $(STAGE_SCRIPTS),$(ID_SYNTH_STAMPS)/id_eco.sha,$(ID_SYNTH_STAMPS)))
$(eval $(call content_stamp,id_finish,flow/finish.tcl flow/gds_merge.py $(STAGE_SCRIPTS),$(ID_SYNTH_STAMPS)/id_route.sha,$(ID_SYNTH_STAMPS)))

$(ID_BUILD)/eco/id_delta.tcl: $(ID_SYNTH_STAMPS)/id_delta.sha
	mkdir -p $(ID_BUILD)/eco
	$(RUN_DELTA_SYNTH) out=$(ID_BUILD)/eco/id_delta.v > $(ID_BUILD)/eco/id_delta_synth.log 2>&1 \
	  || (tail -20 $(ID_BUILD)/eco/id_delta_synth.log; exit 1)
	$(PYTHON) scripts/id_eco_cells.py $(ID_BUILD)/eco/id_delta.v --out $@

# Edit: the delta's cells placed and connected, hold padded, fill, the wires
# taken off the released nets whose pins changed
$(ID_BUILD)/id_eco_edit.odb: $(FLOW_BUILD)/final/sswd.gds $(ID_BUILD)/eco/id_delta.tcl $(ID_SYNTH_STAMPS)/id_eco.sha
	mkdir -p $(ID_LOGS)
	$(ID_ENV) $(RUN_STAGE) flow/id_eco.tcl > $(ID_LOGS)/id_eco.log 2>&1 || (tail -40 $(ID_LOGS)/id_eco.log; exit 1)
	grep -E '^id_eco:' $(ID_LOGS)/id_eco.log

# Route: the ECO's nets alone, every released net's wiring held; join their
# wiring to the edited layout, check it and time the new paths
$(ID_BUILD)/id_eco.odb: $(ID_BUILD)/id_eco_edit.odb $(ID_SYNTH_STAMPS)/id_route.sha
	rm -f $(ID_BUILD)/eco/make_way.txt $(ID_LOGS)/id_eco_route_*.log
	touch $(ID_BUILD)/eco/make_way.txt
	for round in 1 2 3 4; do \
	  $(PYTHON) scripts/id_held_nets.py $(ID_BUILD)/eco/edited.def --touched $(ID_BUILD)/eco/touched_nets.txt \
	    --touched $(ID_BUILD)/eco/make_way.txt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --out $(ID_BUILD)/eco/held.def || exit 1; \
	  $(ID_ENV) $(RUN_STAGE) flow/id_eco_route.tcl > $(ID_LOGS)/id_eco_route_$$round.log 2>&1; status=$$?; \
	  grep -E '^id_eco_route:' $(ID_LOGS)/id_eco_route_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq 4 ]; then tail -20 $(ID_LOGS)/id_eco_route_$$round.log; exit 1; fi; \
	done
	$(PYTHON) scripts/id_join_nets.py $(ID_BUILD)/eco/edited.def $(ID_BUILD)/eco/routed.def \
	  --touched $(ID_BUILD)/eco/touched_nets.txt --touched $(ID_BUILD)/eco/make_way.txt --out $(ID_BUILD)/eco/joined.def
	$(ID_ENV) $(RUN_STAGE) flow/id_eco_join.tcl > $(ID_LOGS)/id_eco_join.log 2>&1 \
	  || (rm -f $@; tail -40 $(ID_LOGS)/id_eco_join.log; exit 1)
	grep -E '^id_eco_join:' $(ID_LOGS)/id_eco_join.log
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(ID_BUILD) FLOW_CONFIG=$(CONFIG) $(ID_ENV) taskset -c $(BACKEND_CPUS) \
	  $(RUN_PNR) flow/id_eco_timing.tcl > $(ID_LOGS)/id_eco_timing.log 2>&1 \
	  || (rm -f $@; tail -40 $(ID_LOGS)/id_eco_timing.log; exit 1)
	grep -E '^id_eco_timing:|^worst slack' $(ID_LOGS)/id_eco_timing.log

$(ID_BUILD)/final/sswd.gds: $(ID_BUILD)/id_eco.odb $(ID_SYNTH_STAMPS)/id_finish.sha
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(ID_BUILD) FLOW_CONFIG=$(CONFIG) FINISH_INPUT=id_eco \
	  taskset -c $(BACKEND_CPUS) $(RUN_PNR) flow/finish.tcl > $(ID_LOGS)/finish.log 2>&1 \
	  || (tail -40 $(ID_LOGS)/finish.log; exit 1)
	grep -E '^finish:|^worst slack|^tns' $(ID_LOGS)/finish.log

# The ECO's stop on a database that is not the build's release: the other
# build's released layout, which the script must refuse before any change
id-eco-stop: $(ID_BUILD)/eco/id_delta.tcl
	mkdir -p $(ID_BUILD)/stop
	$(ID_ENV) ID_BUILD=$(ID_BUILD)/stop PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD)/$(ID_STOP_BASE) FLOW_CONFIG=$(CONFIG) \
	  taskset -c $(BACKEND_CPUS) $(RUN_PNR) flow/id_eco.tcl > $(ID_BUILD)/stop/id_eco.log 2>&1; \
	  status=$$?; grep -E '^id_eco:' $(ID_BUILD)/stop/id_eco.log; \
	  if [ $$status -ne 0 ] && grep -q '^id_eco: FAIL .*not the released $(CONFIG) layout' $(ID_BUILD)/stop/id_eco.log \
	    && [ ! -e $(ID_BUILD)/stop/id_eco_edit.odb ]; then \
	    echo "id_eco_stop: PASS the ECO refused $(BUILD)/$(ID_STOP_BASE) for $(CONFIG)"; \
	  else echo "id_eco_stop: FAIL the ECO did not refuse $(BUILD)/$(ID_STOP_BASE) for $(CONFIG)"; exit 1; fi
ID_STOP_BASE = $(if $(filter sswd,$(CONFIG)),sswd42,sswd)

# Hand-off views, sign-off and the own checks of the ECO layout: the back
# end's targets with LAYOUT set to the ECO's folder, each writing to folders
# of its own, and the equivalence with the patched RTL
ID_CHECK_DIR = $(BUILD)/backend-id$(CONFIG_SUFFIX)
ID_SIGNOFF_CONFIG = signoff/$(CONFIG)-id.toml
ID_SIGNOFF_OUT ?= $(BUILD)/signoff-id$(CONFIG_SUFFIX)
ID_LAYOUT_ARGS = LAYOUT=$(ID_BUILD) CHECK_DIR=$(ID_CHECK_DIR) LOAD_DIR=$(ID_CHECK_DIR)/rec-clk-load

.PHONY: id-views id-signoff-run id-equiv-final id-check-floorplan id-checks id-signoff-config

id-views: $(ID_BUILD)/final/sswd.gds
	$(MAKE) --no-print-directory views $(ID_LAYOUT_ARGS)

id-signoff-run: $(ID_BUILD)/final/sswd.gds $(ID_BUILD)/synth/sswd.v $(ID_SOURCE)/sswd.json macro-views
	signoff run $(ID_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ID_SIGNOFF_OUT)

id-equiv-final: $(ID_BUILD)/final/sswd.gds $(ID_SOURCE)/sswd.json
	$(RUN_ID_EQUIV)

# Floorplan, pin order and scan targets: the region bands on the released
# placement, which the ECO layout keeps (sign-off's frozen placement), and
# every other item on the ECO's final database
id-check-floorplan: $(ID_BUILD)/final/sswd.gds
	$(PLACE_ENV) $(RUN_PNR) scripts/check_floorplan.tcl
	$(PLACE_ENV) CHECK_DB=$(ID_BUILD)/final.odb CHECK_BANDS=report $(RUN_PNR) scripts/check_floorplan.tcl

# Every own check on the ECO layout, going on after a failure
id-checks:
	status=0; for check in check-clocks check-vt check-scan check-reset check-rec-clk check-views; do \
	  $(MAKE) --no-print-directory $$check $(ID_LAYOUT_ARGS) || status=1; done; \
	  $(MAKE) --no-print-directory id-check-floorplan || status=1; \
	  $(MAKE) --no-print-directory id-equiv-final || status=1; exit $$status

# The ECO of one build from its released layout: ECO, views, sign-off and the
# own checks. The base build must be there (make signoff-config).
id-signoff-config:
	rm -rf $(ID_BUILD) $(ID_CHECK_DIR) $(ID_SIGNOFF_OUT)
	$(MAKE) --no-print-directory id-source
	$(MAKE) --no-print-directory id-synth
	$(MAKE) --no-print-directory id-eco
	$(MAKE) --no-print-directory id-eco-stop
	$(MAKE) --no-print-directory id-views
	status=0; $(MAKE) --no-print-directory id-signoff-run || status=1; \
	  $(MAKE) --no-print-directory id-checks || status=1; exit $$status

# The rebuilt base layouts against their releases (eco/released.txt: the two
# that the ECO starts from and release 3.0's sswd_compact): the synthesized
# netlist and routed DEF byte for byte, the GDS by its shapes. The
# ECO layouts against their release by the routed DEF, from a table of their
# own (eco/released_eco.txt), since the ECO stage reads eco/released.txt and
# its content stamp. RELEASE_BUILDS names the rows to check (default: all);
# a named build with no row fails. Every row is checked, then the target
# fails if any did.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
RELEASE_BUILDS ?=
RELEASE_TABLE = eco/released.txt
RELEASE_ECO_TABLE = eco/released_eco.txt
.PHONY: release-check release-check-eco

# The rows of a table for the builds in RELEASE_BUILDS, with a missing one named
define release_rows
awk -v builds="$(RELEASE_BUILDS)" 'BEGIN { n = split(builds, wanted) } \
  /^#/ || NF == 0 { next } \
  { rows++; if (n == 0) print; else for (i = 1; i <= n; i++) if ($$1 == wanted[i]) { print; seen[$$1] = 1 } } \
  END { for (i = 1; i <= n; i++) if (!(wanted[i] in seen)) print "missing", wanted[i]; if (rows == 0) print "missing", "any build" }' $(1)
endef

# Compare the sha256 of file $$1 with $$2 for release $$release
define release_hash
actual=$$(sha256sum $$1 2>/dev/null | cut -d' ' -f1); \
if [ "$$actual" = "$$2" ]; then echo "release_check: PASS $$1 is release $$release's ($$(echo $$2 | cut -c1-8))"; \
else echo "release_check: FAIL $$1 is not release $$release's"; status=1; fi
endef

release-check:
	$(call release_rows,$(RELEASE_TABLE)) | { status=0; while read config release netlist def gds; do \
	  if [ "$$config" = missing ]; then echo "release_check: FAIL $(RELEASE_TABLE) holds no row for $$release"; status=1; continue; fi; \
	  set -- $(BUILD)/$$config/synth/sswd.v $$netlist; $(release_hash); \
	  set -- $(BUILD)/$$config/final/sswd.def $$def; $(release_hash); \
	  $(KLAYOUT_PYTHON) scripts/gds_digest.py $(BUILD)/$$config/final/sswd.gds --expect $$gds || status=1; \
	done; exit $$status; }

release-check-eco:
	$(call release_rows,$(RELEASE_ECO_TABLE)) | { status=0; while read config release def; do \
	  if [ "$$config" = missing ]; then echo "release_check: FAIL $(RELEASE_ECO_TABLE) holds no row for $$release"; status=1; continue; fi; \
	  set -- $(BUILD)/$$config/final/sswd.def $$def; $(release_hash); \
	done; exit $$status; }

# Picture of the ECO layout around the new cells, from its GDS and DEF
.PHONY: id-picture
id-picture: $(ID_BUILD)/final/sswd.gds flow/eco_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd gds=$(ID_BUILD)/final/sswd.gds \
	  -rd def_file=$(ID_BUILD)/final/sswd.def -rd platform=$(PLATFORM_DIR) \
	  -rd out=doc/layout_id_eco$(PICTURE_SUFFIX).png -rd width=900 -rd height=700
