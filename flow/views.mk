# Hand-off views and their check

VIEW_DIR ?= $(LAYOUT)/views
VIEW_WORK ?= $(VIEW_DIR)_work
VIEW_CPUS ?= $(BACKEND_CPUS)
VIEW_MODES = func shift
VIEW_CORNERS = slow typical fast
VIEW_NAME = $(CONFIG)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_NAME)_$(mode)_$(corner).lib))
VIEW_COPIES = $(addprefix $(VIEW_DIR)/$(VIEW_NAME).,gds v spef def)
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(LAYOUT) FLOW_CONFIG=$(CONFIG) VIEW_DIR=$(VIEW_DIR) VIEW_NAME=$(VIEW_NAME) VIEW_SDC_DIR=$(VIEW_WORK)/sdc \
  VIEW_TIMER=$(PNR_VIEW_TIMER)
CHECK_VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(LAYOUT) FLOW_CONFIG=$(CONFIG) VIEW_DIR=$(VIEW_DIR) VIEW_NAME=$(VIEW_NAME) CHECK_OUT=$(VIEW_WORK)/check

.PHONY: views view-corner check-views

# Hand-off views: GDS, LEF, netlist, SPEF, DEF, the SDC of each mode and a
# Liberty model of each mode at each corner. Each model is written in a
# session of its own, since with several corners loaded the fast model took
# the slow clock-to-output times. The sessions read copies of the constraints
# without the input driving cells, which the model writer would count into
# every arc.
views: $(VIEW_MODELS) $(VIEW_COPIES)
	@echo "views: $(VIEW_DIR) holds $(notdir $(VIEW_MODELS) $(VIEW_COPIES)) $(VIEW_NAME).lef $(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc"

$(VIEW_WORK)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(VIEW_WORK)/sdc
	grep -v '^set_driving_cell' $< > $@

# The slow session of a mode also writes its SDC, and the functional one the LEF
define view_model
$(VIEW_DIR)/$(VIEW_NAME)_$(1)_$(2).lib: $(LAYOUT)/final/sswd.gds flow/views.tcl flow/rec_clk_limit.tcl $(PNR_VIEW_TIMER) $(STAGE_SCRIPTS) $(VIEW_WORK)/sdc/func.sdc $(VIEW_WORK)/sdc/shift.sdc
	$$(MAKE) --no-print-directory view-corner VIEW_MODE=$(1) VIEW_CORNER=$(2)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

view-corner:
	mkdir -p $(VIEW_WORK)/logs
	$(VIEW_ENV) VIEW_MODE=$(VIEW_MODE) VIEW_CORNER=$(VIEW_CORNER) taskset -c $(VIEW_CPUS) $(RUN_PNR) flow/views.tcl \
	  > $(VIEW_WORK)/logs/views_$(VIEW_MODE)_$(VIEW_CORNER).log 2>&1 \
	  || (tail -40 $(VIEW_WORK)/logs/views_$(VIEW_MODE)_$(VIEW_CORNER).log; exit 1)
	grep -E '^views:' $(VIEW_WORK)/logs/views_$(VIEW_MODE)_$(VIEW_CORNER).log

$(VIEW_DIR)/$(VIEW_NAME).%: $(LAYOUT)/final/sswd.%
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Read the views back in fresh timing sessions: ports, pins and sides first,
# then each mode's constraints alone, then each model against the flat
# netlist and parasitics at its mode and corner. The check reads what is in
# VIEW_DIR and builds nothing, so that a missing view fails it.
check-views:
	rm -rf $(VIEW_WORK)/check
	mkdir -p $(VIEW_WORK)/check
	$(CHECK_VIEW_ENV) CHECK_ROLE=abstract taskset -c $(VIEW_CPUS) sta -no_init -exit scripts/check_views.tcl \
	  > $(VIEW_WORK)/check/abstract.log 2>&1; status=$$?; \
	  grep -E '^(check_views:|Error)' $(VIEW_WORK)/check/abstract.log || tail -5 $(VIEW_WORK)/check/abstract.log; exit $$status
	status=0; for mode in $(VIEW_MODES); do \
	  $(CHECK_VIEW_ENV) CHECK_ROLE=constraints CHECK_MODE=$$mode CHECK_CORNER=slow taskset -c $(VIEW_CPUS) \
	    sta -no_init -exit scripts/check_views.tcl > $(VIEW_WORK)/check/constraints_$$mode.log 2>&1 || status=1; \
	  grep -E '^(check_views:|Error)' $(VIEW_WORK)/check/constraints_$$mode.log || tail -5 $(VIEW_WORK)/check/constraints_$$mode.log; \
	  for corner in $(VIEW_CORNERS); do \
	    for role in flat model; do \
	      $(CHECK_VIEW_ENV) CHECK_ROLE=$$role CHECK_MODE=$$mode CHECK_CORNER=$$corner taskset -c $(VIEW_CPUS) \
	        sta -no_init -exit scripts/check_views.tcl > $(VIEW_WORK)/check/$${role}_$${mode}_$$corner.log 2>&1 || status=1; \
	      grep -E '^(check_views:|Error)' $(VIEW_WORK)/check/$${role}_$${mode}_$$corner.log || tail -5 $(VIEW_WORK)/check/$${role}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: FAIL"; exit 1; fi; echo "check_views: PASS"

# sswd_lp goes in place of sswd_compact: its abstract's outline and pins
# against sswd_compact's (scripts/compare_lef.py; obstructions not compared)
.PHONY: compare-lef
LEF_REFERENCE ?= $(BUILD)/sswd_compact/views/sswd_compact.lef
compare-lef:
	$(PYTHON) scripts/compare_lef.py $(LEF_REFERENCE) $(VIEW_DIR)/$(VIEW_NAME).lef
