# Surgeonfish-XBAR implementation

export PROJECT_ROOT := $(CURDIR)

BUILD ?= build
NUM_CORES ?= 4
SDC_DIR ?= constraints
CHECK_STAGE ?= 3_place
RTL_FILES ?= rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Files whose modules only the top instantiates. The partitions read every
# other file, so that a change to the top's own RTL leaves their synthesis,
# and every stage after it, as they are.
TOP_ONLY_RTL = $(addprefix rtl/,xbar_slice.sv xbar_slice_registers.sv xbar_ingress_lane.sv \
  xbar_egress_merge.sv xbar_schedule_pipe.sv)

PARTITIONS = xbar_quadrant xbar_arbiter
LEVELS = $(PARTITIONS) xbar_slice

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the platform
# overwrites DONT_USE_CELLS from a design configuration, so it is given here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = place
.PHONY: all synth floorplan place FORCE clean

all place: $(addsuffix -place,$(LEVELS))
synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))

# Synthesis reruns when the RTL or one of these settings changes.
synth_variables = DESIGN_NAME PLATFORM CORNER VT_LIST LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS \
  SYNTH_HDL_FRONTEND SYNTH_SLANG_ARGS SYNTH_ARGS SYNTH_BLACKBOXES SYNTH_HIERARCHICAL \
  ADDER_MAP_FILE ABC_AREA ABC_CLOCK_PERIOD_IN_PS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
  MIN_BUF_CELL_AND_PORTS

# stage files per level
common_floorplan = $(addprefix flow/common/,analysis.tcl checks.tcl floorplan.tcl floorplan_release.tcl pins.tcl \
  macro_check.tcl supply_check.tcl partition_pdn.tcl) \
  scripts/scan_swap.tcl
common_place = $(addprefix flow/common/,analysis.tcl checks.tcl reports.tcl global_place.tcl resize.tcl detail_place.tcl) \
  scripts/spares.tcl scripts/spare_record.tcl scripts/scan_stitch.tcl

# The stages after placement read their own settings, which add the fast
# corner, so that placement stays as it was made.
closing_common = flow/common/closing.mk $(addprefix flow/common/,analysis.tcl reports.tcl corner_reports.tcl)
common_cts = $(closing_common) flow/common/cts_prepare.tcl flow/common/cts_repair.tcl
common_global_route = $(closing_common) flow/common/global_route_prepare.tcl flow/common/global_route.tcl
common_detail_route = $(closing_common) flow/common/checks.tcl flow/common/detail_route.tcl
common_final = $(closing_common) flow/common/final_report.tcl flow/common/vt_eco.tcl \
  flow/common/vt_eco_apply.tcl
common_eco = $(closing_common) flow/common/global_route_prepare.tcl
view_corners = slow typical fast
corner_SLOW = SS
corner_FAST = FF
corner_TYPICAL = TT

# The top reads the partitions through their views, in place of their own
# RTL files. Its netlist is synthesized on the placed partitions' views, so
# that it can be made while the partitions are routed. Its database, from the
# first one on, takes the routed views, which sign-off reads too: a top that
# was floorplanned on the placed abstracts kept their masters to the end, and
# their implant obstructions differ from the routed ones wherever the
# partition swapped Vt. The placed and routed abstracts both block M1 to M6
# over the whole partition and carry the pins of its floorplan, so the
# database step first checks that they agree.
xbar_slice_views = $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/views/$(level).lib \
  $(abspath $(BUILD))/$(level)/views/$(level).lef)
xbar_slice_routed_views = $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/views/$(level)_final.lef \
  $(foreach corner,$(view_corners),$(abspath $(BUILD))/$(level)/views/$(level)_$(corner).lib))
xbar_slice_placed_args = XBAR_PARTITION_VIEWS=placed
xbar_slice_gds = $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/results/6_final.gds)
twin_gds = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)
twin_lef = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
twin_libs = $(filter-out %FAKE.lib,$(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_,SLVT_$(1)_nldm_* RVT_$(1)_nldm_*)))
xbar_slice_rtl = $(filter-out $(addprefix rtl/,$(addsuffix .sv,$(PARTITIONS))),$(RTL_FILES))

# $(1) level, $(2) its configuration file. ORFS runs the steps of one call in
# order, so a parallel make must not hand its jobs down to it.
orfs_call = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/$(2) \
  WORK_HOME=$($(1)_dir) \
  RESULTS_DIR=$($(1)_dir)/results \
  LOG_DIR=$($(1)_dir)/logs \
  REPORTS_DIR=$($(1)_dir)/reports \
  OBJECTS_DIR=$($(1)_dir)/objects \
  NUM_CORES=$(NUM_CORES) \
  XBAR_BUILD=$(abspath $(BUILD)) \
  DONT_USE_CELLS='$(DONT_USE)' \
  VERILOG_FILES='$(abspath $($(1)_rtl))' \
  SDC_FILE=$(abspath $($(1)_sdc)) \
  XBAR_SDC=$(abspath $($(1)_sdc)) \
  XBAR_VIEWS=$($(1)_dir)/views

# $(1) level
define level_rules
$(1)_dir := $(abspath $(BUILD))/$(1)
$(1)_rtl ?= $(filter-out $(TOP_ONLY_RTL),$(RTL_FILES))
$(1)_sdc := $(SDC_DIR)/$(1).func.sdc
$(1)_config := flow/common/config.mk flow/$(1)/config.mk
$(1)_orfs = $$(call orfs_call,$(1),config.mk)
$(1)_closing = $$(call orfs_call,$(1),closing.mk)
$(1)_closing_config := $$($(1)_config) flow/$(1)/closing.mk

.PHONY: $(1)-synth $(1)-floorplan $(1)-global_place $(1)-place $(1)-views $(1)-check $(1)-check-bad $(1)-final-check
.PHONY: $(1)-cts $(1)-global_route $(1)-route $(1)-final $(1)-gds $(1)-final-views
$(1)-synth: $$($(1)_dir)/results/1_2_yosys.v
$(1)-views: $$($(1)_dir)/views/$(1).lib
$(1)-floorplan: $$($(1)_dir)/results/2_floorplan.odb
$(1)-global_place: $$($(1)_dir)/results/3_3_place_gp.odb
$(1)-place: $$($(1)_dir)/results/3_place.odb
$(1)-cts: $$($(1)_dir)/results/4_cts.odb
$(1)-global_route: $$($(1)_dir)/results/5_1_grt.odb
$(1)-route: $$($(1)_dir)/results/5_route.odb
$(1)-final: $$($(1)_dir)/results/6_final.odb
$(1)-gds: $$($(1)_dir)/results/6_final.gds
$(1)-final-views: $$(foreach corner,$(view_corners),$$($(1)_dir)/views/$(1)_$$(corner).lib)

# Record input content, so that a stage reruns only when it changed. The
# inputs are written under a name of their own and then moved, because two
# runs that share a level may record them at once.
$$($(1)_dir)/stamps/synth: $$($(1)_rtl) $$($(1)_config) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_rtl); $$($(1)_orfs) $$($(1)_placed_args) $(addprefix print-,$(synth_variables)); } > $$@.inputs.$$$$$$$$ \
	  && mv $$@.inputs.$$$$$$$$ $$@.inputs
	@sha256sum < $$@.inputs | cmp -s - $$@ || sha256sum < $$@.inputs > $$@

$$($(1)_dir)/stamps/floorplan: $(common_floorplan) $$(filter-out flow/$(1)/cts_% flow/$(1)/eco_%,$$(wildcard flow/$(1)/*.tcl)) $$($(1)_config) $$($(1)_sdc) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

$$($(1)_dir)/stamps/place: $(common_place) $$($(1)_config) $$($(1)_sdc) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

$$($(1)_dir)/stamps/cts: $(common_cts) $$(wildcard flow/$(1)/cts_*.tcl) $$($(1)_closing_config) $$($(1)_sdc) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

$$($(1)_dir)/stamps/global_route: $(common_global_route) $$($(1)_closing_config) $$($(1)_sdc) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

$$($(1)_dir)/stamps/detail_route: $(common_detail_route) $$($(1)_closing_config) $$($(1)_sdc) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

$$($(1)_dir)/stamps/final: $(common_final) $$(wildcard flow/$(1)/vt_*.tcl) $$($(1)_closing_config) $$($(1)_sdc) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

$$($(1)_dir)/stamps/eco: $(common_eco) $$(wildcard flow/$(1)/eco_*.tcl) $$($(1)_closing_config) $$($(1)_sdc) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

# synthesis, then the first database
$$($(1)_dir)/results/1_2_yosys.v: $$($(1)_dir)/stamps/synth $$($(1)_views)
	@echo "== $(1): synthesis"
	rm -f $$($(1)_dir)/results/1_*
	$$($(1)_orfs) $$($(1)_placed_args) do-yosys-canonicalize do-yosys

$$($(1)_dir)/results/1_synth.odb: $$($(1)_dir)/results/1_2_yosys.v $$($(1)_routed_views)
	@echo "== $(1): database"
	$$(foreach level,$$(if $$($(1)_routed_views),$(PARTITIONS)),scripts/compare_abstracts.sh \
	  $(abspath $(BUILD))/$$(level)/views/$$(level).lef $(abspath $(BUILD))/$$(level)/views/$$(level)_final.lef &&) true
	rm -f $$($(1)_dir)/results/1_synth.*
	$$($(1)_orfs) do-1_synth

# floorplan, macros, taps and grid
$$($(1)_dir)/results/2_floorplan.odb: $$($(1)_dir)/results/1_synth.odb $$($(1)_dir)/stamps/floorplan
	@echo "== $(1): floorplan"
	rm -f $$($(1)_dir)/results/2_* $$($(1)_dir)/results/3_*
	cp $$($(1)_sdc) $$($(1)_dir)/results/1_synth.sdc
	$$($(1)_orfs) do-floorplan

# global placement with spares and scan chains
$$($(1)_dir)/results/3_3_place_gp.odb: $$($(1)_dir)/results/2_floorplan.odb $$($(1)_dir)/stamps/place
	@echo "== $(1): global placement"
	rm -f $$($(1)_dir)/results/3_*
	$$($(1)_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement
$$($(1)_dir)/results/3_place.odb: $$($(1)_dir)/results/3_3_place_gp.odb
	@echo "== $(1): detailed placement"
	$$($(1)_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, then timing repair at both corners
$$($(1)_dir)/results/4_cts.odb: $$($(1)_dir)/results/3_place.odb $$($(1)_dir)/stamps/cts $$($(1)_routed_views)
	@echo "== $(1): clock tree"
	rm -f $$($(1)_dir)/results/4_* $$($(1)_dir)/results/5_* $$($(1)_dir)/results/6_*
	$$($(1)_closing) do-cts

# global routing with repair from its parasitics
$$($(1)_dir)/results/5_1_grt.odb: $$($(1)_dir)/results/4_cts.odb $$($(1)_dir)/stamps/global_route
	@echo "== $(1): global routing"
	rm -f $$($(1)_dir)/results/5_* $$($(1)_dir)/results/6_*
	$$($(1)_closing) do-5_1_grt

# detailed routing and filler cells
$$($(1)_dir)/results/5_route.odb: $$($(1)_dir)/results/5_1_grt.odb $$($(1)_dir)/stamps/detail_route
	@echo "== $(1): detailed routing"
	rm -f $$($(1)_dir)/results/5_2_* $$($(1)_dir)/results/5_3_* $$($(1)_dir)/results/5_route.* \
	  $$($(1)_dir)/results/6_*
	$$($(1)_closing) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The stages from the Vt swap on time the SLVT and RVT twins too, besides the
# level's own corner libraries.
$(1)_corner_libs = $$(foreach corner,SLOW FAST TYPICAL,$$(corner)_LIB_FILES="$$$$($$($(1)_closing) -s \
  print-$$(corner)_LIB_FILES | sed 's/^[A-Z_]*: *//') $$(call twin_libs,$$(corner_$$(corner)))")

# With HOLD_ECO=1, a level with a hold ECO script repairs hold on its routed
# wires, in a stage of its own that the router finishes. Extraction runs in a
# session before it, because it drops the router's patch wires from the
# database. The stage is off by default: on the top of route-15 its reroute
# did not converge (1,708 and 1,579 violations after two passes, then
# DRT-1231), so the final stage reads the detailed route as it is.
ifneq ($(and $(filter 1,$(HOLD_ECO)),$(wildcard flow/$(1)/eco_hold.tcl)),)
$(1)_routed_db := $$($(1)_dir)/results/5_4_eco.odb
$(1)_fill = cp $$($(1)_dir)/results/5_4_eco.odb $$($(1)_dir)/results/6_1_fill.odb && \
  cp $$($(1)_dir)/results/5_4_eco.sdc $$($(1)_dir)/results/6_1_fill.sdc
$$($(1)_dir)/results/5_4_eco.odb: $$($(1)_dir)/results/5_route.odb $$($(1)_dir)/stamps/eco
	@echo "== $(1): hold ECO on the routed wires"
	rm -f $$($(1)_dir)/results/5_4_* $$($(1)_dir)/results/6_*
	$$($(1)_closing) RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$$($(1)_closing) RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1)/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold run
else
$(1)_routed_db := $$($(1)_dir)/results/5_route.odb
$(1)_fill = $$($(1)_closing) do-6_1_fill do-6_1_fill.sdc
endif

# Vt swap on the extracted routed database, then extraction and final report
$$($(1)_dir)/results/6_final.odb: $$($(1)_routed_db) $$($(1)_dir)/stamps/final
	@echo "== $(1): Vt swap and final report"
	rm -f $$($(1)_dir)/results/6_* $$($(1)_dir)/results/vt_eco.tsv
	$$($(1)_fill)
	$$($(1)_closing) $$($(1)_corner_libs) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/vt_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_vt_eco run
	$$($(1)_vt_guard)
	$$($(1)_closing) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/vt_eco_apply.tcl RUN_LOG_NAME_STEM=6_0_vt_eco_apply run
	$$($(1)_closing) $$($(1)_corner_libs) do-6_final.sdc do-6_report

# The stream takes the SLVT and RVT cells' abstracts and layouts too, which
# the swap may use, besides the level's own.
$$($(1)_dir)/results/6_final.gds: $$($(1)_dir)/results/6_final.odb $$($(1)_gds)
	@echo "== $(1): layout stream"
	lefs=$$$$($$($(1)_closing) -s print-ADDITIONAL_LEFS | sed 's/^ADDITIONAL_LEFS: *//') \
	  && $$($(1)_closing) ADDITIONAL_LEFS="$$$$lefs $(twin_lef)" ADDITIONAL_GDS='$(twin_gds) $$($(1)_gds)' do-gds

# Views from the routed database for each corner, each in a session of its
# own. With several corners loaded, every view gets the slow corner's clock
# to output delay. They stay out of results/, because the stream reads every
# LEF beside the DEF.
$$(foreach corner,$(view_corners),$$($(1)_dir)/views/$(1)_$$(corner).lib) $$($(1)_dir)/views/$(1)_final.lef &: \
  $$($(1)_dir)/results/6_final.odb flow/common/final_views.tcl flow/common/abstract_outline.tcl
	@echo "== $(1): routed views"
	mkdir -p $$($(1)_dir)/views
	for corner in $(view_corners); do \
	  $$($(1)_closing) $$($(1)_corner_libs) CORNERS=$$$$corner XBAR_VIEW_CORNERS='$(view_corners)' \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/final_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner run || exit 1; \
	done

# timing and abstract views for the level above
$$($(1)_dir)/views/$(1).lib $$($(1)_dir)/views/$(1).lef &: $$($(1)_dir)/results/3_place.odb flow/common/abstract.tcl \
  flow/common/abstract_outline.tcl
	@echo "== $(1): views"
	mkdir -p $$($(1)_dir)/views
	$$($(1)_orfs) RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract run

# hold the placed design to the floorplan and scan targets
$(1)-check: $$($(1)_dir)/results/$(CHECK_STAGE).odb
	$$($(1)_orfs) XBAR_CHECK_DB=$$< RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run

# the same targets on the routed database, where the Vt mix and spares are final
$(1)-final-check: $$($(1)_dir)/results/6_final.odb
	$$($(1)_orfs) XBAR_CHECK_DB=$$< RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final run

# The check must fail on the faulty floorplan kept with the test cases, and
# name every fault listed beside it.
$(1)-check-bad: $$($(1)_dir)/results/$(CHECK_STAGE).odb tests/cases/check_floorplan_bad_$(1).tcl
	@echo "== $(1): check on a faulty floorplan, which must fail"
	! $$($(1)_orfs) XBAR_CHECK_DB=$$< XBAR_CHECK_EDIT=$(PROJECT_ROOT)/tests/cases/check_floorplan_bad_$(1).tcl \
	  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad run
	@while read -r name; do \
	  grep -q "^FAIL $$$$name " $$($(1)_dir)/reports/check_floorplan_bad_$(1).txt \
	    || { echo "missed fault: $$$$name"; exit 1; }; \
	  echo "found fault: $$$$name"; \
	done < tests/cases/check_floorplan_bad_$(1).expect
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The slice's hold swaps are held to the slew and capacitance limits before
# they are applied.
xbar_slice_vt_guard = $(xbar_slice_closing) $(xbar_slice_corner_libs) \
  RUN_SCRIPT=$(PROJECT_ROOT)/flow/xbar_slice/vt_eco_guard.tcl RUN_LOG_NAME_STEM=6_0_vt_eco_guard run

# The flow's own checks must each stop on a fault planted in the quadrant's
# global placement.
.PHONY: xbar_quadrant-flow-checks-bad
xbar_quadrant-flow-checks-bad: $(xbar_quadrant_dir)/results/3_3_place_gp.odb tests/cases/flow_checks_bad.tcl
	@echo "== xbar_quadrant: flow checks on planted faults"
	$(xbar_quadrant_orfs) RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/flow_checks_bad.tcl RUN_LOG_NAME_STEM=flow_checks_bad run

# The flow's part of continuous integration: the quadrant placed and held to
# its targets, and the check seen to fail on a faulty floorplan. The keep-out
# target needs legal cells, so the check reads the detailed placement.
.PHONY: ci-flow
ci-flow:
	$(MAKE) xbar_quadrant-check xbar_quadrant-check-bad xbar_quadrant-flow-checks-bad

# Layout picture of the placed top for the documents. The committed copy is
# made by this rule and renewed by hand after a run that moves the layout.
kit_lef = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_DFFHQNV2X.lef fakeregfile_64x64.lef)
picture_lef = $(kit_lef) $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/views/$(level).lef)

.PHONY: picture
picture: xbar_slice-place
	XBAR_PICTURE_DB=$(BUILD)/xbar_slice/results/3_place.odb XBAR_PICTURE_DEF=$(BUILD)/xbar_slice/reports/3_place.def \
	  openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/xbar_slice/reports/3_place.def doc/images/xbar_slice_place.png 400 $(picture_lef)

# Bump sources of the slice for its sign-off, from its floorplan. The
# committed file is made by this rule and renewed after an outline or grid
# change.
.PHONY: bumps
bumps: $(BUILD)/xbar_slice/results/2_floorplan.odb
	XBAR_BUMP_DB=$< XBAR_BUMP_TOML=signoff/xbar_slice.bumps.toml openroad -no_splash -exit scripts/bump_sources.tcl

# Layout picture of a routed partition, made by hand like the one above,
# from the DEF that the final stage writes.
.PHONY: $(addsuffix -picture,$(PARTITIONS))
$(addsuffix -picture,$(PARTITIONS)): %-picture: $(BUILD)/%/results/6_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*/results/6_final.def doc/images/$*_route.png 400 $(kit_lef)

# Layout picture of the routed top, with the partitions' routed abstracts,
# made by hand like the others.
.PHONY: xbar_slice-picture
xbar_slice-picture: $(BUILD)/xbar_slice/results/6_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/xbar_slice/results/6_final.def doc/images/xbar_slice_route.png 400 \
	  $(kit_lef) $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/views/$(level)_final.lef)

# Continuous integration: the bench and its mutants on the RTL, every run of
# the B0 bench list, the flow's part above, and the early sign-off of every
# level, on the partitions' detailed placements and the top's netlist. One
# make builds them all, so that no stage is built twice at once.
SIGNOFF_CORES ?= 4
ci_out = $(BUILD)/signoff/ci

.PHONY: ci ci-function ci-early
ci:
	$(MAKE) -j4 ci-function b0-bench xbar_quadrant-check xbar_quadrant-check-bad xbar_quadrant-flow-checks-bad xbar_slice-synth
	$(MAKE) ci-early

ci-function: four-state four-state-bad
	signoff run signoff/xbar_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(ci_out)/xbar_slice
	signoff run signoff/xbar_quadrant.toml --only lock,design --out $(ci_out)/xbar_quadrant
	signoff run signoff/xbar_arbiter.toml --only lock,design --out $(ci_out)/xbar_arbiter

ci-early: xbar_quadrant-place xbar_arbiter-place xbar_slice-synth
	signoff run signoff/xbar_quadrant.toml --early $(BUILD)/xbar_quadrant/results/3_place.odb -j $(SIGNOFF_CORES) --out $(ci_out)/xbar_quadrant.early
	signoff run signoff/xbar_arbiter.toml --early $(BUILD)/xbar_arbiter/results/3_place.odb -j $(SIGNOFF_CORES) --out $(ci_out)/xbar_arbiter.early
	signoff run signoff/xbar_slice.toml --early $(BUILD)/xbar_slice/results/1_2_yosys.v -j $(SIGNOFF_CORES) --out $(ci_out)/xbar_slice.early

# Every level to GDS with its views, the sign-off command on each level with
# its record, and the project's own checks. Each level's sign-off starts once
# its own build is done, so that with -j the partitions are signed off while
# the top is built. It takes hours, so it runs outside continuous
# integration. Run it with -k to see every failure in one pass.
signoff_levels = $(LEVELS)

.PHONY: signoff signoff-levels signoff-checks
signoff: signoff-levels signoff-checks ir-split-bad
	$(MAKE) --no-print-directory ir-split

signoff-levels: $(addprefix signoff-,$(signoff_levels))

$(addprefix signoff-,$(PARTITIONS)): signoff-%: %-gds %-final-views
signoff-xbar_slice: xbar_slice-gds

# one sign-off run for each level, into its own folder
$(addprefix signoff-,$(LEVELS)):
	signoff run signoff/$(@:signoff-%=%).toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(@:signoff-%=%)

signoff-checks: four-state four-state-bad bench b0-bench bench-bad scan-shift scan-shift-bad compare-abstracts-bad flat-timing flat-timing-bad \
  $(addsuffix -timing,$(PARTITIONS)) $(addsuffix -final-check,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

include tests/checks.mk
include eco/b0.mk
include scripts/handoff.mk
include scripts/compare_base_layers.mk
