# Tool commands of the release 2.1 ECO

# Synthesis of the ID register's delta (eco/id_delta.v), with the build's defines
ID_DELTA_SYNTH_SCRIPT = tools/id_delta_synth.tcl
RUN_DELTA_SYNTH = $(SYNTH) $(ID_DELTA_SYNTH_SCRIPT) platform=$(PLATFORM_DIR) \
  defines=$(subst $(space),$(comma),$(DESIGN_DEFINES))
