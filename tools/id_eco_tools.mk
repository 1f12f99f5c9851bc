# Tool commands of the release 2.1 ECO

# Synthesis of the ID register's delta (eco/id_delta.v), with the build's defines
ID_DELTA_SYNTH_SCRIPT = tools/id_delta_synth.tcl
RUN_DELTA_SYNTH = $(SYNTH) $(ID_DELTA_SYNTH_SCRIPT) platform=$(PLATFORM_DIR) \
  defines=$(subst $(space),$(comma),$(DESIGN_DEFINES))

# Equivalence of the ECO layout's routed netlist with the patched RTL
RUN_ID_EQUIV = EQUIV_DEFINES="$(DESIGN_DEFINES)" EQUIV_NETLIST=$(ID_BUILD)/final/sswd.v EQUIV_WORK=$(ID_BUILD)/equiv \
  bash tools/equiv.sh $(PLATFORM_DIR) $(ID_BUILD) $(ID_RTL_FILES)
