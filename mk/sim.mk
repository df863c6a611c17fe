# Testbench build and runs

# DESIGN may name the design description of another copy of the sources
DESIGN ?= design.json
SIM_DIR ?= $(BUILD)/sim
SIM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
SIM_TB := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")
SIM_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN)'))['bench']['plusargs']))")
SIM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SIM_MODELS := $(addprefix $(SIM_DIR)/,$(addsuffix .v,$(SIM_MACROS))) $(SIM_DIR)/icg_model.v
SIM_THREADS ?= 4

.PHONY: sim bench

# Correct the kit models, which OR a write into the old word
$(SIM_DIR)/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	mkdir -p $(SIM_DIR)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@

# Write a behavioral clock gate for the kit cell, whose model uses a UDP
# Every threshold flavour is written, since the routed repair moves clock gates between them.
$(SIM_DIR)/icg_model.v: mk/sim.mk
	mkdir -p $(SIM_DIR)
	for flavour in L R SL; do printf '%s\n' \
	  "module ICGx1_ASAP7_75t_$$flavour (output GCLK, input ENA, input SE, input CLK);" \
	  '  reg enable_latch;' \
	  '  always @(*) if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule'; done > $@

# Bind the BIST select check into every SRAM wrapper, in every run
# The check reaches inside the design, so it stays out of the bench files that sign-off reads.
SIM_CHECKS := tb/ifs_plant.sv

$(SIM_DIR)/ifs_tb: $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) $(SIM_CHECKS)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal +define+IFS_SELECT_CHECK \
	  --top-module ifs_tb -Mdir $(SIM_DIR)/obj -o ../ifs_tb \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) $(SIM_CHECKS) > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/ifs_tb

# Run every bench run and stop at the first failure
bench: $(SIM_DIR)/ifs_tb
	@for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/ifs_tb $$args +period_ns=1.0 > $(SIM_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -1); \
	  printf "%-28s %-12s %6.1f s\n" "$$run" "$$last" $$(echo "$$end - $$start" | bc); \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
