# Implementation flow through placement

FLOW_BUILD ?= $(BUILD)/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
CONSTRAINTS := $(wildcard constraints/*.sdc)
export FLOW_BUILD FLOW_THREADS

.PHONY: synth floorplan place check-floorplan check-floorplan-fails FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_3_grid.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/reports/placed_mbist.rpt $(FLOW_BUILD)/reports/placed_shift.rpt

# Rewrite a stage's key only when the hash of its inputs changes, so that make sees content, not dates.
# A stage hashes the thread count, the common part of the settings and its own sections only. The
# file names stay out of the hash, so that a build folder can be moved or copied. A section's title
# is a comment line after an empty one; a comment inside a section belongs to it, with the lines
# that follow it.
define key
	@mkdir -p $(dir $@)
	@{ echo "threads $(FLOW_THREADS)"; for file in $(1) flow/libraries.tcl; do sha256sum < $$file; done; awk -v keep='$(2)' \
	  '/^# / && (NR == 1 || last == "") {section = substr($$0, 3)} {last = $$0} \
	  section ~ "^(Flow settings by stage|Libraries|" keep ")$$"' flow/settings.tcl; } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Stages through placement
$(FLOW_BUILD)/1_synth.key: design.json $(RTL_FILES) FORCE
	$(call key,design.json $(RTL_FILES) flow/synth.tcl,Synthesis)
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.key
	SOURCES="$(RTL_FILES)" yosys -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_1_scan.key: $(FLOW_BUILD)/1_synth.v FORCE
	$(call key,$< flow/scan.tcl,Scan)
$(FLOW_BUILD)/2_1_scan.odb: $(FLOW_BUILD)/2_1_scan.key
	$(OPENROAD) -log $(FLOW_BUILD)/2_1_scan.log flow/scan.tcl

$(FLOW_BUILD)/2_2_floorplan.key: $(FLOW_BUILD)/2_1_scan.odb FORCE
	$(call key,$< flow/floorplan.tcl flow/band.tcl flow/spares.tcl,Floorplan|Power grid|Spare cells)
$(FLOW_BUILD)/2_2_floorplan.odb: $(FLOW_BUILD)/2_2_floorplan.key
	$(OPENROAD) -log $(FLOW_BUILD)/2_2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_3_grid.key: $(FLOW_BUILD)/2_2_floorplan.odb FORCE
	$(call key,$< flow/grid.tcl,Power grid)
$(FLOW_BUILD)/2_3_grid.odb: $(FLOW_BUILD)/2_3_grid.key
	$(OPENROAD) -log $(FLOW_BUILD)/2_3_grid.log flow/grid.tcl

$(FLOW_BUILD)/3_1_global.key: $(FLOW_BUILD)/2_3_grid.odb FORCE
	$(call key,$< flow/global_place.tcl flow/stitch.tcl flow/timing.tcl $(CONSTRAINTS),Floorplan|Scan|Placement)
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/3_1_global.key
	$(OPENROAD) -log $(FLOW_BUILD)/3_1_global.log flow/global_place.tcl

$(FLOW_BUILD)/3_place.key: $(FLOW_BUILD)/3_1_global.odb FORCE
	$(call key,$< flow/place.tcl flow/timing.tcl $(CONSTRAINTS),Floorplan|Placement)
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.key
	$(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

# Time the other modes on the placed design
$(FLOW_BUILD)/reports/placed_%.key: $(FLOW_BUILD)/3_place.odb FORCE
	$(call key,$< flow/report.tcl flow/timing.tcl $(CONSTRAINTS),Floorplan|Placement)
$(FLOW_BUILD)/reports/placed_%.rpt: $(FLOW_BUILD)/reports/placed_%.key
	MODE=$* $(OPENROAD) -log $(FLOW_BUILD)/reports/placed_$*.log flow/report.tcl

# Hold the placed design to the floorplan targets
check-floorplan: $(FLOW_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $<

# Show the check failing on a database with one south pin moved, one with a cell on a clock row, one
# with a spare island moved and one with a spare island missing
check-floorplan-fails: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -log $(FLOW_BUILD)/cases/moved_pin.log tests/cases/moved_pin.tcl
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/cases/moved_pin.odb > $(FLOW_BUILD)/cases/moved_pin.out
	grep -q "FAIL pin order" $(FLOW_BUILD)/cases/moved_pin.out
	$(OPENROAD) -log $(FLOW_BUILD)/cases/clock_row_cell.log tests/cases/clock_row_cell.tcl
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/cases/clock_row_cell.odb > $(FLOW_BUILD)/cases/clock_row_cell.out
	grep -q "FAIL keep-out: 1 cells" $(FLOW_BUILD)/cases/clock_row_cell.out
	$(OPENROAD) -log $(FLOW_BUILD)/cases/island_moved.log tests/cases/island_moved.tcl
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/cases/island_moved.odb > $(FLOW_BUILD)/cases/island_moved.out
	grep -q "FAIL spare reach" $(FLOW_BUILD)/cases/island_moved.out
	grep -q "FAIL spare grid" $(FLOW_BUILD)/cases/island_moved.out
	$(OPENROAD) -log $(FLOW_BUILD)/cases/island_missing.log tests/cases/island_missing.tcl
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/cases/island_missing.odb > $(FLOW_BUILD)/cases/island_missing.out
	grep -q "FAIL spare islands: 21 islands" $(FLOW_BUILD)/cases/island_missing.out
	@echo "check-floorplan-fails: the check failed on the moved pin, the cell on a clock row, the moved island and the missing island, as it must"
