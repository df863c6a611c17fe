# BIST and readback-compare results

DESIGN ?= design.json
SIM_DIR ?= $(BUILD)/sim
RESULTS_DIR ?= $(BUILD)/results
RESULTS_THREADS ?= 4
NETLIST ?=
RESULTS_PLANTS ?= 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21
RESULTS_CORES ?= 0 1 2 3
RESULTS_BIST_CSV ?= runs/bist_results.csv
RESULTS_READBACK_CSV ?= runs/readback_results.csv
RESULTS_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RESULTS_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")
RESULTS_MODELS := $(addprefix $(SIM_DIR)/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v icg_model.v)

# Take the SRAM plants from the bench's own folder, so that a patched bench gets its patched plants
RESULTS_BENCH_DIR := $(sort $(dir $(RESULTS_BENCH)))
ifeq ($(RESULTS_BENCH),)
$(error no bench files read from $(DESIGN))
endif
ifneq ($(words $(RESULTS_BENCH_DIR)),1)
$(error the bench files of $(DESIGN) lie in $(words $(RESULTS_BENCH_DIR)) folders, not one)
endif
RESULTS_TB := $(RESULTS_BENCH) $(RESULTS_BENCH_DIR)ifs_plant.sv
RESULTS_LIBERTY_GROUPS := INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120 SEQ_%_SS_nldm_220123
RESULTS_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,$(RESULTS_LIBERTY_GROUPS),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)).lib*)))

# Select the RTL, or a netlist with cell models from the kit's Liberty functions
# A flat netlist has no SRAM wrappers, so its build leaves out the select check bound into them.
ifeq ($(NETLIST),)
RESULTS_SIM := $(RESULTS_DIR)/rtl
RESULTS_DESIGN := $(RESULTS_RTL)
RESULTS_CELLS :=
RESULTS_LABEL := rtl
RESULTS_DEFINES :=
else
RESULTS_SIM := $(RESULTS_DIR)/gate
RESULTS_DESIGN := $(NETLIST)
RESULTS_CELLS := $(RESULTS_SIM)/cells.v
RESULTS_LABEL := $(NETLIST)
RESULTS_DEFINES := +define+IFS_FLAT_NETLIST
endif

RESULTS_BIN := $(RESULTS_SIM)/ifs_tb
RESULTS_VERILATOR := verilator --binary --timing -j $(RESULTS_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --top-module ifs_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
RESULTS_REPORT = python3 tb/bench_results.py --sim $(RESULTS_BIN) --logs $(RESULTS_SIM)/logs --design $(RESULTS_LABEL)

.PHONY: results-sim bist-results readback-results bist-results-fails readback-results-fails results-survivors bench-faults

$(RESULTS_SIM)/cells.v: $(RESULTS_LIBERTY)
	@test $(words $(RESULTS_LIBERTY)) -eq 15 || (echo "found $(words $(RESULTS_LIBERTY)) of 15 Liberty files"; exit 1)
	mkdir -p $(RESULTS_SIM)
	printf 'read_liberty -ignore_miss_func %s\n' $(RESULTS_LIBERTY) > $(RESULTS_SIM)/cells.ys
	echo 'write_verilog -noattr $@' >> $(RESULTS_SIM)/cells.ys
	yosys -q -l $(RESULTS_SIM)/cells.log $(RESULTS_SIM)/cells.ys

# Build the bench with the SRAM plants bound in
$(RESULTS_BIN): $(RESULTS_MODELS) $(RESULTS_CELLS) $(RESULTS_DESIGN) $(RESULTS_TB)
	@test -z "$(NETLIST)" -o -f "$(NETLIST)" || (echo "netlist $(NETLIST) is missing"; exit 1)
	mkdir -p $(RESULTS_SIM)
	@echo "results: building $(RESULTS_LABEL) with $(RESULTS_THREADS) threads"
	$(RESULTS_VERILATOR) $(RESULTS_DEFINES) -Mdir $(RESULTS_SIM)/obj -o ../ifs_tb \
	  $(RESULTS_CELLS) $(RESULTS_MODELS) $(RESULTS_DESIGN) $(RESULTS_TB) > $(RESULTS_SIM)/build.log 2>&1 \
	  || (tail -40 $(RESULTS_SIM)/build.log; exit 1)

results-sim: $(RESULTS_BIN)

# Run clean BIST, then one run for each planted macro
bist-results: $(RESULTS_BIN)
	$(RESULTS_REPORT) $(if $(RESULTS_BIST_CSV),--csv $(RESULTS_BIST_CSV)) \
	  --run "+test=bist_results" $(foreach plant,$(RESULTS_PLANTS),--run "+test=bist_plant +plant=$(plant)")

# Run the clean, readback-mismatch and double-error services of each core, then the syndrome sweep
readback-results: $(RESULTS_BIN)
	$(RESULTS_REPORT) $(if $(RESULTS_READBACK_CSV),--csv $(RESULTS_READBACK_CSV)) \
	  $(foreach core,$(RESULTS_CORES),--run "+test=readback +case=services +core=$(core)") --run "+test=readback +case=syndrome"

# Show each run failing on a bad input
bist-results-fails: $(RESULTS_BIN)
	$(RESULTS_REPORT) --expect-fail "BIST_FAIL reads 00001010 with plant 4" --run "$$(cat tests/cases/bist_two_plants.args)"

readback-results-fails: $(RESULTS_BIN)
	$(RESULTS_REPORT) --expect-fail "expected FENCED with state lost" --run "$$(cat tests/cases/readback_single_bit_plant.args)"

# Show the plant runs failing on four RTL faults that the register-port runs leave alive
# The patches are written from the folder of the design description.
RESULTS_SOURCE := $(patsubst ./,,$(dir $(DESIGN)))
RESULTS_SURVIVORS := bist_fail_read check_select bank_address syndrome_bit0
SURVIVOR_RUN_bist_fail_read := +test=bist_plant +plant=0
SURVIVOR_TEXT_bist_fail_read := with BIST_FAIL 00000000 after BIST
SURVIVOR_RUN_check_select := +test=bist_plant +plant=13
SURVIVOR_TEXT_check_select := saw 0 BIST accesses
SURVIVOR_RUN_bank_address := +test=readback +case=services +core=0
SURVIVOR_TEXT_bank_address := fill beat 14 differs from the saved image
SURVIVOR_RUN_syndrome_bit0 := +test=readback +case=syndrome
SURVIVOR_TEXT_syndrome_bit0 := STATUS after the service of core 2

# Build the bench on a copy of the RTL with one patch of tests/cases applied
.PRECIOUS: $(RESULTS_DIR)/patched/%/ifs_tb
$(RESULTS_DIR)/patched/%/ifs_tb: tests/cases/%.patch $(RESULTS_MODELS) $(RESULTS_RTL) $(RESULTS_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(RESULTS_SOURCE)rtl $(@D)/rtl
	patch -p1 -d $(@D) < $<
	$(RESULTS_VERILATOR) -Mdir $(@D)/obj -o ../ifs_tb $(RESULTS_MODELS) \
	  $(addprefix $(@D)/,$(patsubst $(RESULTS_SOURCE)%,%,$(RESULTS_RTL))) $(RESULTS_TB) \
	  > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

results-survivor-%: $(RESULTS_DIR)/patched/survivor_%/ifs_tb
	python3 tb/bench_results.py --sim $< --logs $(<D)/logs --design rtl \
	  --expect-fail "$(SURVIVOR_TEXT_$*)" --run "$(SURVIVOR_RUN_$*)"

results-survivors: $(addprefix results-survivor-,$(RESULTS_SURVIVORS))

# Show a run of design.json failing on RTL faults that the runs once let pass
BENCH_FAULTS := cancel_test_entry fail_pattern_at_run_start base_at_run_start fabric_timeout_at_run_start \
  watchdog_at_run_start
FAULT_RUN_cancel_test_entry := +test=cancel
FAULT_TEXT_cancel_test_entry := left output hold without a core reset pulse
FAULT_RUN_fail_pattern_at_run_start := +test=cancel
FAULT_TEXT_fail_pattern_at_run_start := FAIL_PATTERN after a cancel in TEST
FAULT_RUN_base_at_run_start := +test=cancel
FAULT_TEXT_base_at_run_start := PATTERN_BASE is taken
FAULT_RUN_fabric_timeout_at_run_start := +test=cancel
FAULT_TEXT_fabric_timeout_at_run_start := FABRIC_TIMEOUT is taken
FAULT_RUN_watchdog_at_run_start := +test=cancel
FAULT_TEXT_watchdog_at_run_start := TEST_TIMEOUT is taken

bench-fault-%: $(RESULTS_DIR)/patched/fault_%/ifs_tb
	python3 tb/bench_results.py --sim $< --logs $(<D)/logs --design rtl \
	  --expect-fail "$(FAULT_TEXT_$*)" --run "$(FAULT_RUN_$*)"

bench-faults: $(addprefix bench-fault-,$(BENCH_FAULTS))
