# SSWD release 2.1: the ID register, by functional ECO on both released layouts
#
# The frozen RTL, bench, model and cases stay as they are. make copies them,
# applies the patches of eco/ to the copy, and writes a design description of
# each build that reads the copy.

ID_SOURCE = $(BUILD)/id-source
ID_STAMPS = $(BUILD)/id-stamps
ID_PATCHES = $(sort $(wildcard eco/*.patch))
ID_COPIED = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.mk tb/macros/*.v model/*.py tests/cases/* tests/cases42/*))
ID_BENCH_TESTS ?= +test=id
ID_DESIGN = $(ID_SOURCE)/$(CONFIG).json
ID_RTL_FILES = $(patsubst rtl/%,$(ID_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: id-source

id-source: $(ID_SOURCE)/sswd.json

$(eval $(call content_stamp,id_source,$(ID_COPIED) $(ID_PATCHES) design.json designs/sswd42.json scripts/id_design.py,,$(ID_STAMPS)))

$(ID_SOURCE)/sswd.json: $(ID_STAMPS)/id_source.sha
	rm -rf $(ID_SOURCE)
	mkdir -p $(ID_SOURCE)/tests
	cp -r rtl tb model $(ID_SOURCE)/
	cp -r tests/cases tests/cases42 $(ID_SOURCE)/tests/
	for patch in $(ID_PATCHES); do \
	  patch -d $(ID_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	sed -i 's|"tests/cases|"$(ID_SOURCE)/tests/cases|' $(ID_SOURCE)/tb/sswd_tb_body.sv
	test $$(grep -c '"$(ID_SOURCE)/tests/cases' $(ID_SOURCE)/tb/sswd_tb_body.sv) -eq 2
	$(PYTHON) scripts/id_design.py designs/sswd42.json $(ID_SOURCE) $(addprefix --test=,$(ID_BENCH_TESTS)) \
	  > $(ID_SOURCE)/sswd42.json
	$(PYTHON) scripts/id_design.py design.json $(ID_SOURCE) $(addprefix --test=,$(ID_BENCH_TESTS)) > $@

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
