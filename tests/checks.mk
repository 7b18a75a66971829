# Scan and four-state checks

.PHONY: four-state four-state-bad scan-shift scan-shift-bad compare-abstracts-bad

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

# Timing of routed levels in sta, from each level's final netlist and
# parasitics: one partition alone, or the slice with every partition
# instance. The slice has no target of its own, because alone its partitions
# would be empty boxes, and flat-timing times it with them.
kit_libs = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/xbar_arbiter/closing.mk print-$(1) | sed 's/^$(1): *//')
timing_env = WC_NLDM_LIB_FILES='$(call kit_libs,WC_NLDM_LIB_FILES) $(call twin_libs,SS)' \
  BC_NLDM_LIB_FILES='$(call kit_libs,BC_NLDM_LIB_FILES) $(call twin_libs,FF)' \
  XBAR_FLAT_MACRO_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
  XBAR_BUILD=$(abspath $(BUILD))

.PHONY: flat-timing flat-timing-bad $(addsuffix -timing,$(PARTITIONS))

$(addsuffix -timing,$(PARTITIONS)): %-timing: $(BUILD)/%/results/6_final.odb
	$(timing_env) XBAR_FLAT_TOP=$* XBAR_FLAT_PARTITIONS= XBAR_FLAT_SDC=constraints/$*.func.sdc \
	  XBAR_FLAT_REPORTS=$(BUILD)/checks/timing_$* sta -no_splash -exit scripts/flat_timing.tcl

flat-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/results/6_final.odb)
	$(timing_env) XBAR_FLAT_TOP=xbar_slice XBAR_FLAT_PARTITIONS='$(PARTITIONS)' \
	  XBAR_FLAT_PARTITION_SDCS='$(foreach level,$(PARTITIONS),constraints/$(level).func.sdc)' \
	  XBAR_FLAT_SDC=constraints/xbar_slice.func.sdc XBAR_FLAT_REPORTS=$(BUILD)/checks/flat \
	  sta -no_splash -exit scripts/flat_timing.tcl

# The check must fail on the routed arbiter timed at a clock it cannot meet,
# and on the slice with the arbiter's hold exception for its ring-to-core
# transfers left out, where the transfer's synchronizer must be the worst hold
# endpoint.
flat-timing-bad: $(foreach level,$(LEVELS),$(BUILD)/$(level)/results/6_final.odb) tests/cases/flat_timing_bad_exception.sed
	mkdir -p $(BUILD)/checks
	! $(timing_env) XBAR_FLAT_TOP=xbar_arbiter XBAR_FLAT_PARTITIONS= \
	  XBAR_FLAT_SDC=tests/cases/flat_timing_bad_xbar_arbiter.sdc XBAR_FLAT_REPORTS=$(BUILD)/checks/timing_bad \
	  sta -no_splash -exit scripts/flat_timing.tcl | tee $(BUILD)/checks/timing_bad.log
	grep -q "^FAIL setup at slow" $(BUILD)/checks/timing_bad.log
	sed -f tests/cases/flat_timing_bad_exception.sed constraints/xbar_arbiter.func.sdc \
	  > $(BUILD)/checks/flat_bad_xbar_arbiter.sdc
	! $(timing_env) XBAR_FLAT_TOP=xbar_slice XBAR_FLAT_PARTITIONS='$(PARTITIONS)' \
	  XBAR_FLAT_PARTITION_SDCS='constraints/xbar_quadrant.func.sdc $(BUILD)/checks/flat_bad_xbar_arbiter.sdc' \
	  XBAR_FLAT_SDC=constraints/xbar_slice.func.sdc XBAR_FLAT_REPORTS=$(BUILD)/checks/flat_bad \
	  sta -no_splash -exit scripts/flat_timing.tcl | tee $(BUILD)/checks/flat_bad.log
	grep -q "^FAIL hold at slow: .* at u_arbiter/u_registers\.u_transfer\." $(BUILD)/checks/flat_bad.log

# Static drop of the top and the worst partition against the rail's limit,
# from the sign-off reports of the levels. Both faulty cases must fail.
.PHONY: ir-split ir-split-bad
ir-split:
	tclsh scripts/ir_split.tcl $(BUILD)/signoff/xbar_slice/report.json \
	  $(foreach level,$(PARTITIONS),$(BUILD)/signoff/$(level)/report.json)

ir-split-bad:
	! tclsh scripts/ir_split.tcl tests/cases/ir_split_bad/xbar_slice.json tests/cases/ir_split_bad/xbar_quadrant.json
	! tclsh scripts/ir_split.tcl tests/cases/ir_split_bad/xbar_slice.json tests/cases/ir_split_bad/xbar_arbiter.json

# The abstract comparison ahead of the top's tree must fail on a placed
# abstract with a pin moved.
compare-abstracts-bad: $(xbar_arbiter_dir)/views/xbar_arbiter.lef $(xbar_arbiter_dir)/views/xbar_arbiter_final.lef
	mkdir -p $(BUILD)/checks
	sed -f tests/cases/compare_abstracts_bad.sed $< > $(BUILD)/checks/compare_abstracts_bad.lef
	! scripts/compare_abstracts.sh $(BUILD)/checks/compare_abstracts_bad.lef $(word 2,$^)

# The whole bench list on the RTL, and every bench fault kept with the test
# cases, each of which must make its run fail.
.PHONY: bench bench-bad
bench:
	BENCH_BUILD=$(BUILD)/checks/bench tests/run_bench.sh

bench-bad:
	for case in tests/cases/bench_bad_*.patch; do \
	  BENCH_BUILD=$(BUILD)/checks/bench_bad tests/run_bench.sh --bad $$case || exit 1; \
	done

