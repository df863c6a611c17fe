# Own sign-off checks

CHECKS_DIR := $(BUILD)/checks
FLOW_BUILD ?= $(BUILD)/flow
DESIGN ?= design.json
SCAN_DATABASE ?= $(FLOW_BUILD)/3_place.odb
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt

.PHONY: check-reset-x check-reset-x-fails check-scan-flush check-scan-flush-fails

# Simulate the RTL through each reset and fail on an unknown control output
check-reset-x:
	python3 scripts/check_reset_x.py --build $(CHECKS_DIR)/reset_x --design $(DESIGN)

# Show the check failing on a core port whose fill-valid register is left out of reset
check-reset-x-fails:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_reset_x.py --build $(CHECKS_DIR)/reset_x_case --design $(DESIGN) \
	  --patch tests/cases/reset_x_unreset_fill_valid.patch > $(CHECKS_DIR)/reset_x_case.out; test $$? -ne 0
	grep "^FAIL control c0_fill_valid after power-on" $(CHECKS_DIR)/reset_x_case.out
	tail -1 $(CHECKS_DIR)/reset_x_case.out
	@echo "check-reset-x-fails: the check failed on the unreset fill-valid register, as it must"

# Shift a pattern through every chain of the placed netlist
# The database is read as it stands, so run the flow through placement first.
check-scan-flush:
	python3 scripts/check_scan_flush.py --build $(CHECKS_DIR)/scan_flush \
	  --database $(SCAN_DATABASE) --report $(SCAN_REPORT)

# Show the check failing on a netlist with the scan inputs of two chain flops swapped
check-scan-flush-fails:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_scan_flush.py --build $(CHECKS_DIR)/scan_flush_case \
	  --database $(SCAN_DATABASE) --report $(SCAN_REPORT) \
	  --case tests/cases/scan_swapped_flops.tcl > $(CHECKS_DIR)/scan_flush_case.out; test $$? -ne 0
	grep "^FAIL flush chain 3:" $(CHECKS_DIR)/scan_flush_case.out
	grep "^FAIL flush chain 7:" $(CHECKS_DIR)/scan_flush_case.out
	tail -1 $(CHECKS_DIR)/scan_flush_case.out
	@echo "check-scan-flush-fails: the check failed on the swapped flops, as it must"

FLOORPLAN_DATABASE ?= $(FLOW_BUILD)/6_final.odb

.PHONY: check-floorplan-final check-floorplan-final-fails

# Hold a routed and filled database to the parts of the floorplan check that still apply
check-floorplan-final:
	python3 scripts/check_floorplan.py --final $(FLOORPLAN_DATABASE)

# Show the final check failing with one south pin moved, and with a signal buffer on a clock row
check-floorplan-final-fails:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_floorplan.py --final --case tests/cases/final_moved_pin.tcl $(FLOORPLAN_DATABASE) \
	  > $(CHECKS_DIR)/floorplan_final_pin.out; test $$? -ne 0
	grep "^FAIL pin order: position 0 holds c0_clamp\[1\], expected c0_clamp\[0\]" $(CHECKS_DIR)/floorplan_final_pin.out
	tail -1 $(CHECKS_DIR)/floorplan_final_pin.out | grep -x "check_floorplan: 1 failed (pin order)"
	python3 scripts/check_floorplan.py --final --case tests/cases/final_clock_row_cell.tcl $(FLOORPLAN_DATABASE) \
	  > $(CHECKS_DIR)/floorplan_final_row.out; test $$? -ne 0
	grep "^FAIL keep-out: 1 cells and 0 rows in the macro row's band" $(CHECKS_DIR)/floorplan_final_row.out
	tail -1 $(CHECKS_DIR)/floorplan_final_row.out | grep -x "check_floorplan: 1 failed (keep-out)"
	@echo "check-floorplan-final-fails: the final check failed on the moved pin and on the buffer on a clock row, as it must"

CLOCK_DATABASE ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SPEF ?= $(FLOW_BUILD)/6_final.spef
CLOCK_PARASITICS ?= --spef $(CLOCK_SPEF)
VT_DATABASE ?= $(FLOW_BUILD)/6_final.odb

.PHONY: check-clock-tree check-clock-tree-before-swaps check-clock-tree-fails clock-net-lengths check-vt-mix check-vt-mix-fails

# Measure the port-register window and the clock slew in every mode at each corner
# CLOCK_PARASITICS=--estimate times a globally routed database on its routes instead of a SPEF.
check-clock-tree:
	python3 scripts/check_clock_tree.py --build $(CHECKS_DIR)/clock_tree \
	  --database $(CLOCK_DATABASE) $(CLOCK_PARASITICS)

# Measure them on the extracted detailed route before the threshold swaps, which must not be needed
# to hold the window
check-clock-tree-before-swaps: $(FLOW_BUILD)/5_4_cleared.spef
	python3 scripts/check_clock_tree.py --build $(CHECKS_DIR)/clock_tree_before_swaps \
	  --database $(FLOW_BUILD)/5_4_cleared.odb --spef $(FLOW_BUILD)/5_4_cleared.spef

# Show the check failing on a port register behind four delay cells, on leaf nets behind a weak cell,
# and at the fast corner against a clock-path slew limit
check-clock-tree-fails:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_clock_tree.py --build $(CHECKS_DIR)/clock_tree_late \
	  --database $(CLOCK_DATABASE) $(CLOCK_PARASITICS) --modes func --corners typical \
	  --case tests/cases/clock_late_port_register.tcl > $(CHECKS_DIR)/clock_tree_late.out; test $$? -ne 0
	grep "^FAIL skew func typical: .* behind case_clock_delay_4," $(CHECKS_DIR)/clock_tree_late.out
	tail -1 $(CHECKS_DIR)/clock_tree_late.out
	python3 scripts/check_clock_tree.py --build $(CHECKS_DIR)/clock_tree_weak \
	  --database $(CLOCK_DATABASE) $(CLOCK_PARASITICS) --modes func --corners typical \
	  --case tests/cases/clock_weak_leaf.tcl > $(CHECKS_DIR)/clock_tree_weak.out; test $$? -ne 0
	grep "^FAIL slew func typical: worst .* driven by case_weak_clock," $(CHECKS_DIR)/clock_tree_weak.out
	tail -1 $(CHECKS_DIR)/clock_tree_weak.out
	python3 scripts/check_clock_tree.py --build $(CHECKS_DIR)/clock_tree_limit \
	  --database $(CLOCK_DATABASE) $(CLOCK_PARASITICS) --modes func --corners fast \
	  --case tests/cases/clock_path_limit.tcl > $(CHECKS_DIR)/clock_tree_limit.out; test $$? -ne 0
	grep "^FAIL slew func fast: .* pins of clk over the SDC's clock-path limit of 15.0 ps" $(CHECKS_DIR)/clock_tree_limit.out
	tail -1 $(CHECKS_DIR)/clock_tree_limit.out
	@echo "check-clock-tree-fails: the check failed on the late register, the weak leaf driver and the clock-path limit, as it must"

# List the routed length of each clock net above the leaves against its pins' box
# The database must be detailed routed, since the lengths come from its wires.
clock-net-lengths:
	@mkdir -p $(CHECKS_DIR)/clock_net_lengths
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_NET_REPORT=$(CHECKS_DIR)/clock_net_lengths.txt \
	  FLOW_BUILD=$(CHECKS_DIR)/clock_net_lengths openroad -exit -no_init -no_splash -threads 1 \
	  -log $(CHECKS_DIR)/clock_net_lengths/clock_net_lengths.log scripts/clock_net_lengths.tcl

# Count the standard cells by threshold flavour
check-vt-mix:
	python3 scripts/check_vt_mix.py --build $(CHECKS_DIR)/vt_mix --database $(VT_DATABASE)

# Show the check failing with SLVT one point over its share
check-vt-mix-fails:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_vt_mix.py --build $(CHECKS_DIR)/vt_mix_case --database $(VT_DATABASE) \
	  --case tests/cases/vt_slvt_swap.tcl > $(CHECKS_DIR)/vt_mix_case.out; test $$? -ne 0
	grep "^FAIL SLVT 36.0% of" $(CHECKS_DIR)/vt_mix_case.out
	tail -1 $(CHECKS_DIR)/vt_mix_case.out
	@echo "check-vt-mix-fails: the check failed with SLVT over its share, as it must"
