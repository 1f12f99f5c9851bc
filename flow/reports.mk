# Timing reports of the signed-off layout

# Inputs: the build's sign-off output folder and its routed netlist
REPORT_SIGNOFF ?= $(SIGNOFF_OUT)
REPORT_NETLIST ?= $(LAYOUT)/final/sswd.v
REPORT_MACRO_VIEWS ?= $(FLOW_BUILD)/macro_views
REPORT_DIR ?= $(BUILD)/timing-reports$(CONFIG_SUFFIX)
REPORT_CPUS ?= 5-6

# Documents and records that the tables go into, one set for each build. The
# derivative's exception tables go into its own exception record, since the
# back-end specification's are the released block's.
REPORT_SUFFIX = $(subst -,_,$(CONFIG_SUFFIX))
REPORT_WORST_PATHS = runs/worst_paths$(REPORT_SUFFIX).rst
REPORT_EXCEPTIONS = runs/exceptions$(REPORT_SUFFIX).rst
REPORT_CONSTRAINTS = $(if $(REPORT_SUFFIX),$(REPORT_EXCEPTIONS),doc/plan_constraints.rst)
REPORT_CROSSINGS = doc/integration_crossings$(REPORT_SUFFIX).rst
REPORT_DOCUMENTS = --worst-paths $(REPORT_WORST_PATHS) --exceptions $(REPORT_EXCEPTIONS) \
  --constraints $(REPORT_CONSTRAINTS) --crossings $(REPORT_CROSSINGS)

# The sign-off's own timer. The router's timer reads the port budgets'
# reference pins differently and misses the sign-off's port slacks by up to
# 29 ps (run record worst_paths), so it only serves through timing-check.
REPORT_TIMER ?= sta -no_init -no_splash -exit

REPORT_SLACKS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(REPORT_DIR)/$(mode)_$(corner)/slack.tsv))
REPORT_SESSIONS = $(REPORT_SLACKS) $(REPORT_DIR)/func_SS_bare/census.tsv $(REPORT_DIR)/shift_SS_bare/census.tsv

.PHONY: timing-reports timing-sessions timing-tables timing-check report-inputs

# Stop at once on a missing input
report-inputs:
	@for input in $(REPORT_SIGNOFF)/report.json $(REPORT_NETLIST) $(REPORT_SIGNOFF)/parasitics/SS.spef \
	    $(REPORT_SIGNOFF)/parasitics/TT.spef $(REPORT_SIGNOFF)/parasitics/FF.spef; do \
	  test -s $$input || { echo "timing-reports: missing $$input"; exit 1; }; done
	@test $$(ls $(REPORT_MACRO_VIEWS)/*.lib 2>/dev/null | wc -l) -eq 3 || \
	  { echo "timing-reports: expected three SRAM views in $(REPORT_MACRO_VIEWS)"; exit 1; }

# One session a mode and corner: what each one reports
REPORT_SLACK_ONLY ?=
session_tasks = $(if $(REPORT_SLACK_ONLY),slack,$(if $(findstring _bare,$(1)),census,$(if $(findstring _SS,$(1)),slack paths crossings census exceptions,$(if $(findstring _FF,$(1)),slack paths crossings,slack))))

# Run one timing session, pinned to the report cores
define report_session
$(REPORT_DIR)/$(1)/$(2): $(3) scripts/timing_paths.tcl $(REPORT_NETLIST) $(REPORT_SIGNOFF)/parasitics/$(word 2,$(subst _, ,$(1))).spef | report-inputs
	@rm -rf $(REPORT_DIR)/$(1)
	@mkdir -p $(REPORT_DIR)/$(1)
	@echo "timing-reports: session $(1) ($(call session_tasks,$(1)))"
	TIMING_MODE=$(word 1,$(subst _, ,$(1))) TIMING_CORNER=$(word 2,$(subst _, ,$(1))) \
	  TIMING_NETLIST=$(REPORT_NETLIST) TIMING_SPEF=$(REPORT_SIGNOFF)/parasitics/$(word 2,$(subst _, ,$(1))).spef \
	  TIMING_SDC=$(3) TIMING_MACRO_VIEWS=$(REPORT_MACRO_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TIMING_OUT=$(REPORT_DIR)/$(1) TIMING_TASKS="$(call session_tasks,$(1))" \
	  taskset -c $(REPORT_CPUS) $(REPORT_TIMER) scripts/timing_paths.tcl > $(REPORT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/$(1).log; exit 1; }
	@grep -q '^timing_paths: done' $(REPORT_DIR)/$(1).log || { echo "timing-reports: session $(1) did not finish"; exit 1; }
	@grep -E '^timing_paths: (worst|line|[0-9]+ endpoints)' $(REPORT_DIR)/$(1).log || true
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call report_session,$(mode)_$(corner),slack.tsv,constraints/$(mode).sdc))))
$(foreach mode,func shift,$(eval $(call report_session,$(mode)_SS_bare,census.tsv,$(REPORT_DIR)/sdc/$(mode)_bare.sdc)))

# Constraints without their path exceptions, for the census that they reach no synchronous path
$(REPORT_DIR)/sdc/%_bare.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	@test $$(grep -c -E '^(set_max_delay|set_false_path|set_multicycle_path) ' $<) -gt 0 || \
	  { echo "timing-reports: no path exception in $<"; exit 1; }
	grep -v -E '^(set_max_delay|set_false_path|set_multicycle_path) ' $< > $@

# Every session, two at a time (8 to 10 minutes in all)
timing-sessions: report-inputs
	$(MAKE) --no-print-directory -j2 $(REPORT_SESSIONS)

# Tables and excerpts from the sessions, into the documents and run records
timing-tables: report-inputs
	$(PYTHON) scripts/timing_tables.py --sessions $(REPORT_DIR) --signoff $(REPORT_SIGNOFF) \
	  --netlist $(REPORT_NETLIST) --timer "$(firstword $(REPORT_TIMER))" $(REPORT_DOCUMENTS)

# Run all sessions afresh and regenerate every table
timing-reports: report-inputs
	rm -rf $(REPORT_DIR)
	$(MAKE) --no-print-directory timing-sessions
	$(MAKE) --no-print-directory timing-tables

# Worst setup and hold of each mode and corner against the sign-off's, within 1 ps,
# in a folder of its own
REPORT_CHECK_DIR = $(REPORT_DIR)-check
timing-check: report-inputs
	rm -rf $(REPORT_CHECK_DIR)
	$(MAKE) --no-print-directory -j2 REPORT_SLACK_ONLY=1 REPORT_DIR=$(REPORT_CHECK_DIR) \
	  $(subst $(REPORT_DIR)/,$(REPORT_CHECK_DIR)/,$(REPORT_SLACKS))
	$(PYTHON) scripts/timing_tables.py --check-only --sessions $(REPORT_CHECK_DIR) --signoff $(REPORT_SIGNOFF) \
	  --netlist $(REPORT_NETLIST) --timer "$(firstword $(REPORT_TIMER))" $(REPORT_DOCUMENTS)
