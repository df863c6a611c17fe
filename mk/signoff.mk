# Full sign-off from a clean checkout

.PHONY: signoff power-sources

# Build through GDS and the views, then run the sign-off command and the own checks
signoff: gds views handoff
	bash scripts/signoff.sh

# Regenerate the power source points after a grid change
power-sources: $(FLOW_BUILD)/2_3_grid.odb
	$(OPENROAD) scripts/power_sources.tcl
