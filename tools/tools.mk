# Tool commands of the SSWD build

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis: two threads, flat netlist with unit paths
SYNTH_THREADS ?= 2
SYNTH_SCRIPT = tools/synth.tcl
RUN_SYNTH = $(SYNTH) $(SYNTH_SCRIPT) platform=$(PLATFORM_DIR) threads=$(SYNTH_THREADS) \
  defines=$(subst $(space),$(comma),$(DESIGN_DEFINES))

# Place and route: eight threads, one script a stage
PNR_THREADS ?= 8
RUN_PNR = $(PNR) -threads $(PNR_THREADS) -no_init -exit

# Timer settings that the views sessions source before writing a model
PNR_VIEW_TIMER = tools/views_timer.tcl

# Equivalence of the placed netlist with the RTL
RUN_EQUIV = EQUIV_DEFINES="$(DESIGN_DEFINES)" bash tools/equiv.sh $(PLATFORM_DIR) $(FLOW_BUILD) $(RTL_FILES)
