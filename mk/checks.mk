# Own sign-off checks

CHECKS_DIR := $(BUILD)/checks
FLOW_BUILD ?= $(BUILD)/flow
SCAN_DATABASE ?= $(FLOW_BUILD)/3_place.odb
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt

.PHONY: check-reset-x check-reset-x-fails check-scan-flush check-scan-flush-fails

# Simulate the RTL through each reset and fail on an unknown control output
check-reset-x:
	python3 scripts/check_reset_x.py --build $(CHECKS_DIR)/reset_x

# Show the check failing on a core port whose fill-valid register is left out of reset
check-reset-x-fails:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_reset_x.py --build $(CHECKS_DIR)/reset_x_case \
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
