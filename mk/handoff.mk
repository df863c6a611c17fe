# Hand-off views from the final database

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,late early,\
  ifs_$(mode)_$(corner)_$(side).lib)))
HANDOFF_VIEWS := ifs.gds ifs.lef ifs.v ifs_physical.v $(HANDOFF_MODELS) \
  $(HANDOFF_CORNERS:%=ifs_%.spef) $(HANDOFF_MODES:%=ifs_%.sdc)

.PHONY: handoff check-lef-pins check-lef-pins-fails check-liberty-boundary check-liberty-boundary-fails

# Keep the keys of pattern rules, which make would delete as intermediate files and so rebuild
# their targets on the next run
.PRECIOUS: $(HANDOFF)/sdc_%.key

# Build every view and list it with its size and checksum
handoff: $(HANDOFF)/manifest.txt
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@cd $(HANDOFF) && { echo '# Dates: GDS BGNLIB and BGNSTR dates are zero and the SPEF header reads *DATE "not recorded", so a rebuild gives equal checksums'; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%-28s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	  done; } > $(notdir $@)
	@cat $@

# Deliver the GDS that the final stage streamed and sign-off read, without its dates
# The dates are cleared in this copy only, so that sign-off and the final stage's key keep the
# streamed file as it is.
$(HANDOFF)/ifs.gds: $(FLOW_BUILD)/6_final.odb scripts/clear_dates.py
	@mkdir -p $(dir $@)
	python3 scripts/clear_dates.py gds $(FLOW_BUILD)/6_final.gds $@

# Write the abstract and both netlists
$(HANDOFF)/views.key: $(FLOW_BUILD)/6_final.odb FORCE
	$(call key,$< flow/handoff_views.tcl,Detailed route)
$(HANDOFF)/ifs.lef $(HANDOFF)/ifs.v $(HANDOFF)/ifs_physical.v &: $(HANDOFF)/views.key
	$(OPENROAD) -log $(HANDOFF)/views.log flow/handoff_views.tcl

# Write each mode's constraints, one session each
$(HANDOFF)/sdc_%.key: $(FLOW_BUILD)/6_final.odb FORCE
	$(call key,$< $(FLOW_BUILD)/6_final.spef flow/handoff_sdc.tcl $(TIMING_SCRIPTS),Libraries)
$(HANDOFF)/ifs_%.sdc: $(HANDOFF)/sdc_%.key
	MODE=$* $(OPENROAD) -log $(HANDOFF)/sdc_$*.log flow/handoff_sdc.tcl

# Deliver the timing models of each mode and corner
$(HANDOFF)/ifs_%.lib: $(FLOW_BUILD)/views/ifs_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Deliver the parasitics of each corner
# The kit has one set of extraction rules, so every corner gets the final stage's extraction.
$(HANDOFF)/ifs_%.spef: $(FLOW_BUILD)/6_final.odb scripts/clear_dates.py
	@mkdir -p $(dir $@)
	python3 scripts/clear_dates.py spef $(FLOW_BUILD)/6_final.spef $@

# Hold the abstract's pins to the pin order of the integration notes
check-lef-pins: $(HANDOFF)/ifs.lef
	python3 scripts/check_lef_pins.py $<

# Show the check failing on an abstract with two pins swapped
check-lef-pins-fails: $(HANDOFF)/ifs.lef
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_lef_pins.py $< --case tests/cases/lef_swapped_pins.txt \
	  --build $(CHECKS_DIR)/lef_pins_case > $(CHECKS_DIR)/lef_pins_case.out; test $$? -ne 0
	grep "^FAIL order south: position 1437 holds c2_fill_data\[100\]" $(CHECKS_DIR)/lef_pins_case.out
	tail -1 $(CHECKS_DIR)/lef_pins_case.out
	@echo "check-lef-pins-fails: the check failed on the swapped pins, as it must"

# Compare a parent that holds the timing models with the routed block, at every port, mode and
# corner, at two input slews and two output loads
check-liberty-boundary: $(HANDOFF)/manifest.txt
	python3 scripts/check_liberty_boundary.py --handoff $(HANDOFF) --models $(HANDOFF) \
	  --build $(CHECKS_DIR)/liberty_boundary --table $(CHECKS_DIR)/liberty_boundary.rst --jobs $(THREADS)

# Show the check failing on a model with one bus bit's setup arc 5 ps late, on a model without
# early arcs (the late model read for hold) and on models written without the derates
check-liberty-boundary-fails: $(HANDOFF)/manifest.txt
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_liberty_boundary.py --handoff $(HANDOFF) --models $(HANDOFF) --modes func --corners slow \
	  --build $(CHECKS_DIR)/liberty_boundary_moved --case tests/cases/liberty_moved_setup_bit.txt --jobs $(THREADS) \
	  > $(CHECKS_DIR)/liberty_boundary_moved.out; test $$? -ne 0
	grep "^FAIL setup c2_spill_data\[100\] rise s10_l2 func slow: parent .* (-5.0)" $(CHECKS_DIR)/liberty_boundary_moved.out
	tail -1 $(CHECKS_DIR)/liberty_boundary_moved.out
	python3 scripts/check_liberty_boundary.py --handoff $(HANDOFF) --models $(HANDOFF) --modes func --corners slow \
	  --build $(CHECKS_DIR)/liberty_boundary_early --early-from-late --jobs $(THREADS) \
	  > $(CHECKS_DIR)/liberty_boundary_early.out; test $$? -ne 0
	grep "^FAIL early func slow: .* more arcs differ" $(CHECKS_DIR)/liberty_boundary_early.out
	tail -1 $(CHECKS_DIR)/liberty_boundary_early.out
	python3 flow/timing_model.py --handoff $(HANDOFF) --spef $(FLOW_BUILD)/6_final.spef --modes func --corners slow \
	  --no-derate --out $(CHECKS_DIR)/liberty_nominal --build $(CHECKS_DIR)/liberty_nominal/sessions --jobs $(THREADS)
	python3 scripts/check_liberty_boundary.py --handoff $(HANDOFF) --models $(CHECKS_DIR)/liberty_nominal \
	  --modes func --corners slow --build $(CHECKS_DIR)/liberty_boundary_nominal --jobs $(THREADS) \
	  > $(CHECKS_DIR)/liberty_boundary_nominal.out; test $$? -ne 0
	grep "^FAIL setup func slow: .* more arcs differ" $(CHECKS_DIR)/liberty_boundary_nominal.out
	grep "^FAIL insertion clk" $(CHECKS_DIR)/liberty_boundary_nominal.out
	tail -1 $(CHECKS_DIR)/liberty_boundary_nominal.out
	@echo "check-liberty-boundary-fails: the check failed on the moved setup arc, on the model without early arcs" \
	  "and on the models without derates, as it must"

# Layout picture of the final database with the spare islands ringed (runs/layout_2.0.png)
# Run with the Python that has the klayout module ($PYTHON_EXE).
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/6_final.odb
	awk 'NR > 1 {print $$3}' $(FLOW_BUILD)/reports/spares.rpt > $(FLOW_BUILD)/reports/spare_names.txt
	@test -s $(FLOW_BUILD)/reports/spare_names.txt || { echo "layout-picture: no spare cells listed"; exit 1; }
	$${PYTHON_EXE:?set PYTHON_EXE to the Python with the klayout module} scripts/layout_picture.py --floorplan \
	  $(FLOW_BUILD)/6_final.def runs/layout_2.0.png 1600 --wires $(FLOW_BUILD)/6_final.gds \
	  --mark $(FLOW_BUILD)/reports/spare_names.txt --mark-label "spare cells"
