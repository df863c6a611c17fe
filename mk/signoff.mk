# Full sign-off from a clean checkout

.PHONY: signoff power-sources

# Build the frozen block and the ECO through GDS and the views, then run the sign-off command on
# both and the own checks
signoff: gds views handoff eco1
	bash scripts/signoff.sh

# Regenerate the power source points after a grid change
power-sources: $(FLOW_BUILD)/2_3_grid.odb
	$(OPENROAD) scripts/power_sources.tcl
