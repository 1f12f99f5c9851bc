# Power at the workload with the correlator and the clock network split into
# the parts behind the datapath gates and the free parts, against the build
# that the gated one replaces. It reads sign-off outputs and routed netlists
# alone and never starts the flow.
.PHONY: power-gated
POWER_GATED_BEFORE ?= sswd_compact
POWER_GATED_BEFORE_SIGNOFF ?= $(BUILD)/signoff-full-$(POWER_GATED_BEFORE)
POWER_GATED_BEFORE_LAYOUT ?= $(BUILD)/$(POWER_GATED_BEFORE)
POWER_GATED_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_GATED_LIBERTY ?= $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_TT_*.lib*) $(MACRO_VIEWS)
POWER_GATED_TABLE ?= $(BUILD)/power-gated$(CONFIG_SUFFIX).rst
power-gated:
	$(PYTHON) scripts/power_gated.py \
	  --before-signoff $(POWER_GATED_BEFORE_SIGNOFF) --before-config signoff/$(POWER_GATED_BEFORE).toml \
	  --before-netlist $(POWER_GATED_BEFORE_LAYOUT)/final/sswd.v --before-def $(POWER_GATED_BEFORE_LAYOUT)/final/sswd.def \
	  --after-signoff $(POWER_GATED_SIGNOFF) --after-config $(SIGNOFF_CONFIG) \
	  --after-netlist $(LAYOUT)/final/sswd.v --after-def $(LAYOUT)/final/sswd.def \
	  --liberty $(POWER_GATED_LIBERTY) --out $(POWER_GATED_TABLE)
