# Scan and four-state checks

.PHONY: four-state four-state-bad scan-shift scan-shift-bad

# reset simulation of the RTL in four states
four-state:
	CHECKS_BUILD=$(BUILD)/checks tests/four_state.sh

four-state-bad:
	CHECKS_BUILD=$(BUILD)/checks tests/four_state.sh --bad tests/cases/four_state_bad_snapshot_reset.patch

# scan shift through every chain of the placed levels
scan-shift: $(foreach level,$(LEVELS),$(BUILD)/$(level)/results/3_place.odb)
	CHECKS_BUILD=$(BUILD)/checks SCAN_RESULTS=$(BUILD) tests/scan_shift.sh $(LEVELS)

scan-shift-bad: $(BUILD)/xbar_quadrant/results/3_place.odb
	CHECKS_BUILD=$(BUILD)/checks SCAN_RESULTS=$(BUILD) tests/scan_shift.sh --bad tests/cases/scan_shift_bad_xbar_quadrant.tcl
