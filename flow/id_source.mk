# Patched copy of the RTL, bench, model and cases that every build lays out
#
# The frozen RTL, bench, model and cases stay as they are. make copies them,
# applies the patches of eco/ to the copy, and writes a design description of
# each build that reads the copy.

ID_SOURCE = $(BUILD)/id-source
ID_STAMPS = $(BUILD)/id-stamps
ID_PATCHES = $(sort $(wildcard eco/*.patch))
ID_COPIED = $(FROZEN_RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.mk tb/macros/*.v model/*.py tests/cases/* tests/cases42/*))
ID_BENCH_TESTS ?= +test=id +test=log_swap +test=rst_read
ID_DESIGN = $(ID_SOURCE)/$(CONFIG).json
ID_RTL_FILES = $(patsubst rtl/%,$(ID_SOURCE)/rtl/%,$(FROZEN_RTL_FILES))

.PHONY: id-source

id-source: $(ID_SOURCE)/sswd.json $(ID_SOURCE)/lp/sources.txt

$(eval $(call content_stamp,id_source,$(ID_COPIED) $(ID_PATCHES) design.json designs/sswd42.json designs/sswd_compact.json scripts/id_design.py,,$(ID_STAMPS)))

# Release 3.0's compact build: the revision that its design description sets,
# its bench and its 21-lane cases in a folder of their own, the id run's
# cases written by the model with that revision
COMPACT_SOURCE = $(ID_SOURCE)/compact
COMPACT_REVISION := $(shell $(PYTHON) -c 'import json; print(" ".join(d.split("=", 1)[1] for d in json.load(open("designs/sswd_compact.json"))["defines"] if d.startswith("SSWD_REVISION=")))')

$(ID_SOURCE)/sswd.json: $(ID_STAMPS)/id_source.sha
	rm -rf $(ID_SOURCE)
	mkdir -p $(ID_SOURCE)/tests
	cp -r rtl tb model $(ID_SOURCE)/
	cp -r tests/cases tests/cases42 $(ID_SOURCE)/tests/
	for patch in $(ID_PATCHES); do \
	  patch -d $(ID_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	cd $(ID_SOURCE)/model && env -u SSWD_REVISION $(PYTHON) make_cases.py --only id log_swap rst_read \
	  rst_core rst_both rst_core_40ns rst_both_40ns
	for file in tests/cases/* tests/cases42/*; do \
	  cmp -s $$file $(ID_SOURCE)/$$file || { echo "id-source: the patched model changed $$file"; exit 1; }; done
	sed -i 's|"tests/cases|"$(ID_SOURCE)/tests/cases|' $(ID_SOURCE)/tb/sswd_tb_body.sv
	test $$(grep -c '"$(ID_SOURCE)/tests/cases' $(ID_SOURCE)/tb/sswd_tb_body.sv) -eq 2
	$(PYTHON) scripts/id_design.py designs/sswd42.json $(ID_SOURCE) $(addprefix --test=,$(ID_BENCH_TESTS)) \
	  > $(ID_SOURCE)/sswd42.json
	mkdir -p $(COMPACT_SOURCE)/tests
	cp -r $(ID_SOURCE)/tb $(ID_SOURCE)/model $(COMPACT_SOURCE)/
	cp -r $(ID_SOURCE)/tests/cases $(COMPACT_SOURCE)/tests/
	sed -i 's|"$(ID_SOURCE)/tests/cases"|"$(COMPACT_SOURCE)/tests/cases"|' $(COMPACT_SOURCE)/tb/sswd_tb_body.sv
	test $$(grep -c '"$(COMPACT_SOURCE)/tests/cases"' $(COMPACT_SOURCE)/tb/sswd_tb_body.sv) -eq 1
	test -n "$(COMPACT_REVISION)"
	cd $(COMPACT_SOURCE)/model && SSWD_REVISION=$(COMPACT_REVISION) $(PYTHON) make_cases.py --only id --lanes 21
	for file in $(ID_SOURCE)/tests/cases/*; do \
	  cmp -s $$file $(COMPACT_SOURCE)/tests/cases/$${file##*/} || echo "id-source: compact build's case differs: $${file##*/}"; done
	$(PYTHON) scripts/id_design.py design.json $(ID_SOURCE) $(addprefix --test=,$(ID_BENCH_TESTS)) > $@
	cd $(ID_SOURCE) && sha256sum rtl/*.v > rtl.sha

# The digest of the copy's RTL, which synthesis stamps (flow/flow.mk)
$(ID_SOURCE)/rtl.sha: $(ID_SOURCE)/sswd.json

# Release 4.0's sswd_lp: release 3.0's copy (RTL, bench, model and cases of
# the compact build) with the correlator's clock gate (lp/*.patch) applied
# after the ID patch, the revision that its design description sets, and the
# id run's cases written by the model with that revision. Its own stamp, so
# that a change of the gate leaves the other builds' copy as it is.
LP_SOURCE = $(ID_SOURCE)/lp
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_REVISION := $(shell $(PYTHON) -c 'import json; print(" ".join(d.split("=", 1)[1] for d in json.load(open("designs/sswd_lp.json"))["defines"] if d.startswith("SSWD_REVISION=")))')

$(eval $(call content_stamp,lp_source,$(LP_PATCHES) designs/sswd_lp.json,$(ID_STAMPS)/id_source.sha,$(ID_STAMPS)))

$(LP_SOURCE)/sources.txt: $(ID_SOURCE)/sswd.json $(ID_STAMPS)/lp_source.sha
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)/tests
	cp -r $(ID_SOURCE)/rtl $(COMPACT_SOURCE)/tb $(COMPACT_SOURCE)/model $(LP_SOURCE)/
	cp -r $(COMPACT_SOURCE)/tests/cases $(LP_SOURCE)/tests/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	sed -i 's|"$(COMPACT_SOURCE)/tests/cases"|"$(LP_SOURCE)/tests/cases"|' $(LP_SOURCE)/tb/sswd_tb_body.sv
	test $$(grep -c '"$(LP_SOURCE)/tests/cases"' $(LP_SOURCE)/tb/sswd_tb_body.sv) -eq 1
	test -n "$(LP_REVISION)"
	cd $(LP_SOURCE)/model && SSWD_REVISION=$(LP_REVISION) $(PYTHON) make_cases.py --only id --lanes 21
	for file in $(COMPACT_SOURCE)/tests/cases/*; do \
	  cmp -s $$file $(LP_SOURCE)/tests/cases/$${file##*/} || echo "id-source: sswd_lp's case differs: $${file##*/}"; done
	cd $(LP_SOURCE) && sha256sum rtl/*.v tb/*.sv model/*.py tests/cases/* > sources.txt
	cd $(LP_SOURCE) && sha256sum rtl/*.v > rtl.sha

$(LP_SOURCE)/rtl.sha: $(LP_SOURCE)/sources.txt
