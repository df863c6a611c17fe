# ECO 1: revision 1 on the frozen block's final database

ECO_BUILD ?= $(BUILD)/eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/eco1.patch
FROZEN_BUILD ?= $(BUILD)/flow
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') tb/ifs_plant.sv

.PHONY: eco1 eco1-source eco1-synth

# Build the frozen block, then the ECO through its hand-off
eco1: gds views handoff eco1-synth
	$(MAKE) ECO_STAGES=1 FLOW_BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) FROZEN_BUILD=$(FROZEN_BUILD) gds views handoff

# Apply the patch to a copy of the frozen sources, and point the copy's design.json at it
eco1-source: $(ECO_SOURCE)/design.json
$(ECO_BUILD)/source.key: $(ECO_PATCH) design.json $(RTL_FILES) $(BENCH_FILES) FORCE
	$(call key,$(ECO_PATCH) design.json $(RTL_FILES) $(BENCH_FILES),ECO 1)
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) \
	  || { echo "eco1: $(ECO_PATCH) does not apply to the frozen sources"; rm -rf $(ECO_SOURCE); exit 1; }
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json

# Synthesize the patched RTL, which the sign-off's equivalence check takes as its reference
eco1-synth: $(ECO_BUILD)/1_synth.v
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')
$(ECO_BUILD)/1_synth.key: $(ECO_SOURCE)/design.json FORCE
	$(call key,$(ECO_SOURCE)/design.json $(ECO_RTL) flow/synth.tcl,Synthesis)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.key
	SOURCES="$(ECO_RTL)" FLOW_BUILD=$(ECO_BUILD) yosys -q -l $(ECO_BUILD)/1_synth.log -c flow/synth.tcl

# Map the change's logic and prove it against its source
$(ECO_BUILD)/eco1_logic.key: eco/eco1_logic.v FORCE
	$(call key,eco/eco1_logic.v flow/eco1_logic.tcl,Synthesis)
$(ECO_BUILD)/eco1_logic.json: $(ECO_BUILD)/eco1_logic.key
	ECO_LOGIC=eco/eco1_logic.v FLOW_BUILD=$(ECO_BUILD) yosys -q -l $(ECO_BUILD)/eco1_logic.log -c flow/eco1_logic.tcl

ifdef ECO_STAGES

# Add the cells to the frozen final database and route the touched nets globally
$(FLOW_BUILD)/5_4_buffered.key: $(FROZEN_BUILD)/6_final.odb $(ECO_BUILD)/eco1_logic.json FORCE
	$(call key,$(FROZEN_BUILD)/6_final.odb $(FROZEN_BUILD)/reports/scan_chains.txt $(ECO_BUILD)/eco1_logic.json \
	  flow/eco1_cells.tcl flow/timing.tcl $(CONSTRAINTS),Floorplan|Scan|Global route|Routed buffers|ECO 1)
$(FLOW_BUILD)/5_4_buffered.odb: $(FLOW_BUILD)/5_4_buffered.key
	ECO_START=$(FROZEN_BUILD)/6_final.odb ECO_LOGIC_JSON=$(ECO_BUILD)/eco1_logic.json \
	  ECO_CHAIN_START=$(FROZEN_BUILD)/reports/scan_chains.txt \
	  $(OPENROAD) -log $(FLOW_BUILD)/5_4_buffered.log flow/eco1_cells.tcl

# The detailed route, marker stage and extraction are the frozen flow's rules (mk/route.mk)

# Repair the ECO's own paths on the extracted routes
$(FLOW_BUILD)/5_5_repaired.key: $(FLOW_BUILD)/5_4_cleared.odb $(FLOW_BUILD)/5_4_cleared.spef FORCE
	$(call key,$< flow/eco1_repair.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Routed repair|ECO 1)
$(FLOW_BUILD)/5_5_repaired.odb: $(FLOW_BUILD)/5_5_repaired.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_5_repaired.log flow/eco1_repair.tcl

# Final database, views and GDS, as the frozen flow writes them
$(FLOW_BUILD)/6_final.key: $(FLOW_BUILD)/5_5_repaired.odb FORCE
	$(call key,$< flow/final.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Detailed route)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.key
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl
endif

# Show the proof of the mapped logic failing against a source that decodes CORE_DISABLE at 0x13
.PHONY: eco1-logic-fails
eco1-logic-fails: $(ECO_BUILD)/eco1_logic.json
	@mkdir -p $(ECO_BUILD)/cases
	cp eco/eco1_logic.v $(ECO_BUILD)/cases/eco1_logic.v
	patch -s -d $(ECO_BUILD)/cases < tests/cases/eco1_logic_wrong_address.patch
	! ECO_PROVE_AGAINST=$(ECO_BUILD)/cases/eco1_logic.v FLOW_BUILD=$(ECO_BUILD) \
	  yosys -q -l $(ECO_BUILD)/cases/eco1_logic_wrong.log -c flow/eco1_logic.tcl > /dev/null 2>&1
	grep -q "SAT proof finished - model found: FAIL" $(ECO_BUILD)/cases/eco1_logic_wrong.log
	@echo "eco1-logic-fails: the proof failed against the wrong decode, as it must"
