# Simulator runs of the back end: four-state reset check of the final netlist

RESET_DIR = $(CHECK_DIR)/reset
SIM_THREADS ?= 2

.PHONY: check-reset

# Run the final netlist from X with the kit's cell models, delays off. The
# models name RVT cells only, so the LVT and SLVT twins are renamed copies.
check-reset: $(LAYOUT)/final/sswd.gds
	mkdir -p $(RESET_DIR)
	for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); cp $$model $(RESET_DIR)/$$name.v; \
	  for flavour in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e "s/altos_/altos_$${flavour}_/g" $$model \
	      > $(RESET_DIR)/$${name}_$$flavour.v; \
	  done; \
	done
	$(PYTHON) scripts/divider_seed.py $(LAYOUT)/final/sswd.v --out $(RESET_DIR)
	ls $(RESET_DIR)/asap7sc7p5t_*.v > $(RESET_DIR)/files.f
	echo tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_32x46.v tb/macros/fakeram7_256x32.v \
	  $(LAYOUT)/final/sswd.v scripts/reset_check_tb.v | tr ' ' '\n' >> $(RESET_DIR)/files.f
	$(SIM) sim -f $(RESET_DIR)/files.f +incdir+$(RESET_DIR) -nospecify --top reset_check_tb --seed 1 \
	  --threads $(SIM_THREADS) > $(RESET_DIR)/reset.log 2>&1; status=$$?; \
	  grep -E '^reset_check|RESET CHECK' $(RESET_DIR)/reset.log; \
	  grep -q 'RESET CHECK PASS' $(RESET_DIR)/reset.log && exit $$status || exit 1
