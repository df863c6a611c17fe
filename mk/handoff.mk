# Hand-off views from the final database

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift
HANDOFF_VIEWS := ifs.gds ifs.lef ifs.v ifs_physical.v $(HANDOFF_CORNERS:%=ifs_%.lib) \
  $(HANDOFF_CORNERS:%=ifs_%.spef) $(HANDOFF_MODES:%=ifs_%.sdc)

.PHONY: handoff check-lef-pins check-lef-pins-fails check-liberty-boundary check-liberty-boundary-fails

# Keep the keys of pattern rules, which make would delete as intermediate files and so rebuild
# their targets on the next run
.PRECIOUS: $(FLOW_BUILD)/views/ifs_%.key $(HANDOFF)/sdc_%.key

# Build every view and list it with its size and checksum
handoff: $(HANDOFF)/manifest.txt
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@cd $(HANDOFF) && { echo '# Dates: GDS BGNLIB and BGNSTR dates are zero and the SPEF header reads *DATE "not recorded", so a rebuild gives equal checksums'; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%-20s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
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

# Deliver the timing model of each corner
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

# Compare the timing models' boundary arcs with the routed block at each corner
check-liberty-boundary: $(HANDOFF)/manifest.txt
	python3 scripts/check_liberty_boundary.py --build $(CHECKS_DIR)/liberty_boundary \
	  --table $(CHECKS_DIR)/liberty_boundary.rst

# Show the check failing on a model with one setup arc moved, and on one with a late output arc
check-liberty-boundary-fails: $(HANDOFF)/manifest.txt
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_liberty_boundary.py --build $(CHECKS_DIR)/liberty_boundary_case --corners slow \
	  --case tests/cases/liberty_shifted_setup.txt > $(CHECKS_DIR)/liberty_boundary_case.out; test $$? -ne 0
	grep "^FAIL setup fab_rsp_valid slow: model" $(CHECKS_DIR)/liberty_boundary_case.out
	tail -1 $(CHECKS_DIR)/liberty_boundary_case.out
	python3 scripts/check_liberty_boundary.py --build $(CHECKS_DIR)/liberty_boundary_late --corners slow \
	  --case tests/cases/liberty_late_output.txt > $(CHECKS_DIR)/liberty_boundary_late.out; test $$? -ne 0
	grep "^FAIL max c3_fill_data\[255\] slow" $(CHECKS_DIR)/liberty_boundary_late.out
	tail -1 $(CHECKS_DIR)/liberty_boundary_late.out
	@echo "check-liberty-boundary-fails: the check failed on the moved setup arc and the late output arc, as it must"
