# Implementation flow from the clock tree to GDS

TIMING_SCRIPTS := flow/timing.tcl flow/stage_timing.tcl $(CONSTRAINTS)

.PHONY: cts route gds views eco-repair

cts: $(FLOW_BUILD)/4_3_post_cts.odb $(FLOW_BUILD)/reports/cts_func.rpt $(FLOW_BUILD)/reports/cts_mbist.rpt \
  $(FLOW_BUILD)/reports/cts_shift.rpt
route: $(FLOW_BUILD)/5_5_repaired.odb
views: $(HANDOFF_MODELS:%=$(FLOW_BUILD)/views/%)
gds: $(FLOW_BUILD)/6_final.odb

# Clock tree
$(FLOW_BUILD)/4_cts.key: $(FLOW_BUILD)/3_place.odb FORCE
	$(call key,$< flow/cts.tcl flow/balance.tcl flow/band.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Clock tree)
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.key
	$(OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl

# Buffer the test controls and repair hold in mbist
$(FLOW_BUILD)/4_3_post_cts.key: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call key,$< flow/post_cts.tcl $(TIMING_SCRIPTS),Floorplan|Placement)
$(FLOW_BUILD)/4_3_post_cts.odb: $(FLOW_BUILD)/4_3_post_cts.key
	$(OPENROAD) -log $(FLOW_BUILD)/4_3_post_cts.log flow/post_cts.tcl

$(FLOW_BUILD)/5_1_grt.key: $(FLOW_BUILD)/4_3_post_cts.odb FORCE
	$(call key,$< flow/global_route.tcl flow/balance.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Global route)
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_1_grt.log flow/global_route.tcl

# Repair slew, load, setup and hold on the global routes
$(FLOW_BUILD)/5_1_grt_repair.key: $(FLOW_BUILD)/5_1_grt.odb FORCE
	$(call key,$< flow/global_repair.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Global route|Global-route repair)
$(FLOW_BUILD)/5_1_grt_repair.odb: $(FLOW_BUILD)/5_1_grt_repair.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_1_grt_repair.log flow/global_repair.tcl

# Detailed route writes 5_2_route.odb on the way to the filled database, and the final stage the views and GDS
$(FLOW_BUILD)/5_3_fill.key: $(FLOW_BUILD)/5_1_grt_repair.odb FORCE
	$(call key,$< flow/route.tcl,Floorplan|Placement|Detailed route)
$(FLOW_BUILD)/5_3_fill.odb: $(FLOW_BUILD)/5_3_fill.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_3_fill.log flow/route.tcl

# Extraction writes only the SPEF, in a session of its own, since it drops the router's patches
$(FLOW_BUILD)/5_3_fill.spef.key: $(FLOW_BUILD)/5_3_fill.odb FORCE
	$(call key,$< flow/extract.tcl flow/stage_timing.tcl,Floorplan)
$(FLOW_BUILD)/5_3_fill.spef: $(FLOW_BUILD)/5_3_fill.spef.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_3_extract.log flow/extract.tcl

# Buffers and clock-net layers on the routed database, up to the global route of the changed nets
# A SPEF stays out of the hashes, since its header holds the time of its extraction: an extraction
# run again changed this key and so routed the stage again.
$(FLOW_BUILD)/5_4_buffered.key: $(FLOW_BUILD)/5_3_fill.odb $(FLOW_BUILD)/5_3_fill.spef FORCE
	$(call key,$< flow/extract.tcl flow/eco_route.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Global route|Routed buffers)
$(FLOW_BUILD)/5_4_buffered.odb: $(FLOW_BUILD)/5_4_buffered.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_4_buffered.log flow/eco_route.tcl

# Detailed route of changed nets, in sessions of its own
# A session that stops on a pin without an access point lists the pin and exits with 3; the next
# session takes the wires off the listed pins' nets before it routes.
ECO_ROUTE_ATTEMPTS := 4
define eco_detail_route
	@rm -f $(FLOW_BUILD)/5_4_no_access.txt
	@for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  ECO_NO_ACCESS=$(FLOW_BUILD)/5_4_no_access.txt $(OPENROAD) -log $(FLOW_BUILD)/5_4_rerouted_$$attempt.log \
	    flow/eco_detail.tcl; code=$$?; \
	  if [ $$code -ne 3 ]; then exit $$code; fi; \
	done; echo "flow: the detailed route stopped on pins without access in $(ECO_ROUTE_ATTEMPTS) sessions"; exit 1
endef

# Detailed route, marker stage and extraction of changed nets
$(FLOW_BUILD)/5_4_rerouted.key: $(FLOW_BUILD)/5_4_buffered.odb FORCE
	$(call key,$< flow/eco_detail.tcl flow/gcell_wires.tcl,Floorplan|Detailed route)
$(FLOW_BUILD)/5_4_rerouted.odb: $(FLOW_BUILD)/5_4_rerouted.key
	$(eco_detail_route)

# Route again the nets of markers at a macro edge, with a strip along the edge kept free
$(FLOW_BUILD)/5_4_cleared.key: $(FLOW_BUILD)/5_4_rerouted.odb FORCE
	$(call key,$< flow/eco_clear.tcl flow/gcell_wires.tcl,Floorplan|Detailed route)
$(FLOW_BUILD)/5_4_cleared.odb: $(FLOW_BUILD)/5_4_cleared.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_4_cleared.log flow/eco_clear.tcl

$(FLOW_BUILD)/5_4_cleared.spef.key: $(FLOW_BUILD)/5_4_cleared.odb FORCE
	$(call key,$< flow/extract.tcl flow/stage_timing.tcl,Floorplan)
$(FLOW_BUILD)/5_4_cleared.spef: $(FLOW_BUILD)/5_4_cleared.spef.key
	EXTRACT_STAGE=5_4_cleared $(OPENROAD) -log $(FLOW_BUILD)/5_4_extract.log flow/extract.tcl

# Repair timing on the rerouted database by threshold swaps, which leave every wire in place
eco-repair: $(FLOW_BUILD)/5_5_repaired.odb
$(FLOW_BUILD)/5_5_repaired.key: $(FLOW_BUILD)/5_4_cleared.odb $(FLOW_BUILD)/5_4_cleared.spef FORCE
	$(call key,$< flow/extract.tcl flow/eco.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Routed repair)
$(FLOW_BUILD)/5_5_repaired.odb: $(FLOW_BUILD)/5_5_repaired.key
	$(OPENROAD) -log $(FLOW_BUILD)/5_5_repaired.log flow/eco.tcl

$(FLOW_BUILD)/6_final.key: $(FLOW_BUILD)/5_5_repaired.odb FORCE
	$(call key,$< flow/final.tcl $(TIMING_SCRIPTS),Floorplan|Placement|Detailed route)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.key
	$(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl

# Write the timing models of every mode and corner, late and early, from the hand-off netlist and
# SDCs and the routed parasitics; one sta session for each mode, corner and load, THREADS at once
$(FLOW_BUILD)/views/models.key: $(HANDOFF)/ifs.v $(HANDOFF_MODES:%=$(HANDOFF)/ifs_%.sdc) FORCE
	$(call key,$(HANDOFF)/ifs.v $(HANDOFF_MODES:%=$(HANDOFF)/ifs_%.sdc) $(FLOW_BUILD)/6_final.spef \
	  flow/timing_model.py flow/boundary_session.tcl scripts/boundary.py,Libraries)
$(HANDOFF_MODELS:%=$(FLOW_BUILD)/views/%) &: $(FLOW_BUILD)/views/models.key
	python3 flow/timing_model.py --handoff $(HANDOFF) --spef $(FLOW_BUILD)/6_final.spef --out $(FLOW_BUILD)/views \
	  --build $(FLOW_BUILD)/views/sessions --jobs $(THREADS) 2>&1 | tee $(FLOW_BUILD)/views/models.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Time every mode after the tree and after routing
$(FLOW_BUILD)/reports/cts_%.key: $(FLOW_BUILD)/4_3_post_cts.odb FORCE
	$(call key,$< flow/stage_report.tcl $(TIMING_SCRIPTS),Floorplan|Placement)
$(FLOW_BUILD)/reports/cts_%.rpt: $(FLOW_BUILD)/reports/cts_%.key
	STAGE=cts MODE=$* $(OPENROAD) -log $(FLOW_BUILD)/reports/cts_$*.log flow/stage_report.tcl

$(FLOW_BUILD)/reports/final_%.key: $(FLOW_BUILD)/6_final.odb FORCE
	$(call key,$< flow/stage_report.tcl $(TIMING_SCRIPTS),Floorplan|Placement)
$(FLOW_BUILD)/reports/final_%.rpt: $(FLOW_BUILD)/reports/final_%.key
	STAGE=final MODE=$* $(OPENROAD) -log $(FLOW_BUILD)/reports/final_$*.log flow/stage_report.tcl
