# B0 stepping

# The B0 RTL is a patched copy of rtl/. Each partition is synthesized from it
# for the equivalence check, and its routed A0 database is changed in metal by
# its own script. Results go to $(BUILD)/LEVEL_b0, so that A0 stays as built.
b0_dir := $(abspath $(BUILD))/b0
b0_patches = eco/xbar_arbiter_b0.patch eco/xbar_quadrant_b0.patch
b0_rtl = $(addprefix $(b0_dir)/,$(RTL_FILES))

.PHONY: b0-rtl b0-design b0-bench spare-use

$(b0_dir)/stamps/rtl: $(RTL_FILES) $(b0_patches) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cmp -s - $@ || sha256sum $(filter-out FORCE,$^) | sha256sum > $@

# copy the RTL and apply both patches
$(b0_rtl) &: $(b0_dir)/stamps/rtl
	@echo "== B0 RTL"
	rm -rf $(b0_dir)/rtl
	mkdir -p $(b0_dir)/rtl
	cp $(RTL_FILES) $(b0_dir)/rtl/
	for patch in $(b0_patches); do patch -d $(b0_dir) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $(b0_rtl)

b0-rtl: $(b0_rtl)
	@echo "B0 RTL in $(b0_dir)/rtl:"
	@for file in $(RTL_FILES); do \
	  if cmp -s $$file $(b0_dir)/$$file; then echo "  $$file"; else echo "  $$file (patched)"; fi; \
	done

# Design files of the B0 sign-off. They name the patched RTL and run the
# bench with the model in B0 mode. A design file holds twelve runs at most,
# so the three runs that exercise the B0 changes take the places of three
# that they leave alone. The B0 configurations give those three, and the
# misroute seeds, to coverage and mutants as an extra bench.
b0_partition_designs = $(foreach level,$(PARTITIONS),$(b0_dir)/designs/$(level)_b0.json)
b0_designs = $(b0_partition_designs) $(b0_dir)/designs/xbar_slice_b0.json
b0_runs_out = idle_busy offset single_cell
b0_runs_in = late_flag late_flag_resets starvation
b0_design_edit = jq --arg rtl $(b0_dir)/rtl/ --arg out '$(b0_runs_out)' --arg in '$(b0_runs_in)' \
  '(.files, .bench.files) |= map(sub("^rtl/"; $$rtl)) \
  | .bench.plusargs |= . - ($$out | split(" ") | map("+test=" + .)) + ($$in | split(" ") | map("+test=" + .)) \
  | .bench.plusargs |= map(. + " +revision_b0")'

$(b0_partition_designs): $(b0_dir)/designs/%_b0.json: designs/%.json $(b0_dir)/stamps/rtl eco/b0.mk
	mkdir -p $(@D)
	$(b0_design_edit) $< > $@.new && mv $@.new $@

$(b0_dir)/designs/xbar_slice_b0.json: design.json $(b0_dir)/stamps/rtl eco/b0.mk
	mkdir -p $(@D)
	$(b0_design_edit) $< > $@.new && mv $@.new $@

b0-design: $(b0_designs) $(b0_rtl)
	@echo "B0 design files: $(b0_designs)"

# bench on the B0 RTL, with the model in B0 mode
b0-bench: $(b0_rtl)
	BENCH_RTL=$(b0_dir)/rtl BENCH_REVISION=b0 BENCH_BUILD=$(b0_dir)/tb tests/run_bench.sh


# $(1) partition, $(2) its configuration file
b0_orfs_call = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/$(2) \
  WORK_HOME=$($(1)_b0_dir) \
  RESULTS_DIR=$($(1)_b0_dir)/results \
  LOG_DIR=$($(1)_b0_dir)/logs \
  REPORTS_DIR=$($(1)_b0_dir)/reports \
  OBJECTS_DIR=$($(1)_b0_dir)/objects \
  NUM_CORES=$(NUM_CORES) \
  XBAR_BUILD=$(abspath $(BUILD)) \
  DONT_USE_CELLS='$(DONT_USE)' \
  VERILOG_FILES='$($(1)_b0_rtl)' \
  SDC_FILE=$(abspath $($(1)_sdc)) \
  XBAR_SDC=$(abspath $($(1)_sdc)) \
  XBAR_VIEWS=$($(1)_b0_dir)/views

# $(1) partition
define b0_rules
$(1)_b0_dir := $(abspath $(BUILD))/$(1)_b0
$(1)_b0_rtl = $$(addprefix $(b0_dir)/,$$(filter-out $(TOP_ONLY_RTL),$(RTL_FILES)))
$(1)_b0_orfs = $$(call b0_orfs_call,$(1),config.mk)
$(1)_b0_closing = $$(call b0_orfs_call,$(1),closing.mk)
$(1)_a0_results := $$($(1)_dir)/results

.PHONY: $(1)-b0-synth $(1)-b0-eco $(1)-b0-final $(1)-b0-gds $(1)-b0-views $(1)-b0
$(1)-b0-synth: $$($(1)_b0_dir)/results/1_2_yosys.v
$(1)-b0-eco: $$($(1)_b0_dir)/results/6_1_fill.odb
$(1)-b0-final: $$($(1)_b0_dir)/results/6_final.odb
$(1)-b0-gds: $$($(1)_b0_dir)/results/6_final.gds
$(1)-b0-views: $$(foreach corner,$(view_corners),$$($(1)_b0_dir)/views/$(1)_$$(corner).lib)
$(1)-b0: $(1)-b0-synth $(1)-b0-gds $(1)-b0-views

$$($(1)_b0_dir)/stamps/synth: $$($(1)_b0_rtl) $$($(1)_config) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_b0_rtl); $$($(1)_b0_orfs) $(addprefix print-,$(synth_variables)); } > $$@.inputs.$$$$$$$$ \
	  && mv $$@.inputs.$$$$$$$$ $$@.inputs
	@sha256sum < $$@.inputs | cmp -s - $$@ || sha256sum < $$@.inputs > $$@

$$($(1)_b0_dir)/stamps/eco: eco/$(1)_b0.tcl eco/finish.tcl eco/reroute.tcl flow/common/global_route_prepare.tcl $$($(1)_closing_config) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum | cmp -s - $$@ || sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@

# synthesis of the B0 RTL, as in A0
$$($(1)_b0_dir)/results/1_2_yosys.v: $$($(1)_b0_dir)/stamps/synth
	@echo "== $(1) B0: synthesis"
	rm -f $$($(1)_b0_dir)/results/1_*
	$$($(1)_b0_orfs) do-yosys-canonicalize do-yosys

# Metal change on the routed A0 database, then the detailed route of the
# touched nets, each in a session of its own. The router can stop on a pin
# of an untouched net that finds no access point beside the kept wiring
# (DRT-1231), so such nets lose their wires too and the route is tried again.
$$($(1)_b0_dir)/results/6_1_fill.odb: $$($(1)_a0_results)/6_final.odb $$($(1)_b0_dir)/stamps/eco
	@echo "== $(1) B0: metal ECO on the A0 database"
	rm -f $$($(1)_b0_dir)/results/5_* $$($(1)_b0_dir)/results/6_* $$($(1)_b0_dir)/results/eco_nets.txt
	mkdir -p $$($(1)_b0_dir)/results
	cp $$($(1)_a0_results)/5_route.sdc $$($(1)_b0_dir)/results/5_route.sdc
	cp $$($(1)_a0_results)/6_final.sdc $$($(1)_b0_dir)/results/6_1_fill.sdc
	$$($(1)_b0_closing) XBAR_A0_DB=$$($(1)_a0_results)/6_final.odb \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/$(1)_b0.tcl RUN_LOG_NAME_STEM=6_0_eco run
	rm -f $$($(1)_b0_dir)/results/eco_blocked_pins.txt
	for attempt in 1 2 3 4 5; do \
	  $$($(1)_b0_closing) RUN_SCRIPT=$(PROJECT_ROOT)/eco/reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute run && break; \
	  pins=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$($(1)_b0_dir)/logs/6_0_reroute.log); \
	  if [ -z "$$$$pins" ] || [ $$$$attempt = 5 ]; then exit 1; fi; \
	  echo "$$$$pins" >> $$($(1)_b0_dir)/results/eco_blocked_pins.txt; \
	done
	mv $$($(1)_b0_dir)/results/6_0_eco.odb $$($(1)_b0_dir)/results/6_1_fill.odb

# final database, netlist, DEF and parasitics, with the A0 final report
$$($(1)_b0_dir)/results/6_final.odb: $$($(1)_b0_dir)/results/6_1_fill.odb
	@echo "== $(1) B0: final report"
	$$($(1)_b0_closing) $$($(1)_corner_libs) do-6_final.sdc do-6_report

# stream, merged with the same layouts as A0
$$($(1)_b0_dir)/results/6_final.gds: $$($(1)_b0_dir)/results/6_final.odb
	@echo "== $(1) B0: layout stream"
	lefs=$$$$($$($(1)_b0_closing) -s print-ADDITIONAL_LEFS | sed 's/^ADDITIONAL_LEFS: *//') \
	  && $$($(1)_b0_closing) ADDITIONAL_LEFS="$$$$lefs $(twin_lef)" ADDITIONAL_GDS='$(twin_gds)' do-gds

# views for the top, one session a corner as in A0
$$(foreach corner,$(view_corners),$$($(1)_b0_dir)/views/$(1)_$$(corner).lib) $$($(1)_b0_dir)/views/$(1)_final.lef &: \
  $$($(1)_b0_dir)/results/6_final.odb flow/common/final_views.tcl flow/common/abstract_outline.tcl
	@echo "== $(1) B0: routed views"
	mkdir -p $$($(1)_b0_dir)/views
	for corner in $(view_corners); do \
	  $$($(1)_b0_closing) $$($(1)_corner_libs) CORNERS=$$$$corner XBAR_VIEW_CORNERS='$(view_corners)' \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/final_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner run || exit 1; \
	done
endef

$(foreach level,$(PARTITIONS),$(eval $(call b0_rules,$(level))))

# Record of spare use, from the A0 and B0 databases of both partitions. The
# committed doc/spare_use.rst is made by this rule.
spare-use: $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)_b0/results/6_final.odb)
	XBAR_SPARE_LEVELS='$(PARTITIONS)' XBAR_BUILD=$(abspath $(BUILD)) XBAR_SPARE_RECORD=doc/spare_use.rst \
	  openroad -no_splash -exit scripts/spare_use.tcl

# The record must stop on a B0 database whose spare has moved.
.PHONY: spare-use-bad
spare-use-bad: $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)_b0/results/6_final.odb) tests/cases/spare_use_bad.tcl
	@echo "== spare use on a moved spare, which must fail"
	mkdir -p $(b0_dir)
	! XBAR_SPARE_LEVELS=xbar_arbiter XBAR_BUILD=$(abspath $(BUILD)) XBAR_SPARE_RECORD=$(b0_dir)/spare_use_bad.rst \
	  XBAR_SPARE_EDIT=tests/cases/spare_use_bad.tcl openroad -no_splash -exit scripts/spare_use.tcl 2>&1 \
	  | tee $(b0_dir)/spare_use_bad.log
	grep -q "differs in cell or place between A0 and B0" $(b0_dir)/spare_use_bad.log

# B0 sign-off of each partition, with the base layers of A0 and B0 compared
.PHONY: b0-base-layers $(foreach level,$(PARTITIONS),signoff-$(level)_b0)
signoff-levels: $(foreach level,$(PARTITIONS),signoff-$(level)_b0)
signoff: b0-base-layers compare-base-layers-bad spare-use spare-use-bad

$(foreach level,$(PARTITIONS),signoff-$(level)_b0): signoff-%_b0: %-b0 b0-design
	signoff run signoff/$*_b0.toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*_b0

b0-base-layers: $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)/results/6_final.gds \
  $(abspath $(BUILD))/$(level)_b0/results/6_final.gds)
	for level in $(PARTITIONS); do $(MAKE) --no-print-directory compare-base-layers BASE_LEVEL=$$level || exit 1; done

# The top's B0 database is the A0 top's routed layout read onto the B0
# partitions' abstracts, streamed with their layouts. Those abstracts must
# equal A0's, which the top was built on.
xbar_slice_b0_dir := $(abspath $(BUILD))/xbar_slice_b0
xbar_slice_b0_closing = $(call b0_orfs_call,xbar_slice,closing.mk)
xbar_slice_b0_gds = $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)_b0/results/6_final.gds)

.PHONY: xbar_slice-b0 signoff-xbar_slice_b0
xbar_slice-b0: $(xbar_slice_b0_dir)/results/6_final.gds

$(xbar_slice_b0_dir)/results/6_final.gds: $(xbar_slice_dir)/results/6_final.odb $(xbar_slice_b0_gds) \
  $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)_b0/views/$(level)_final.lef) eco/xbar_slice_b0.tcl
	@echo "== xbar_slice B0: database and layout stream with the B0 partitions"
	for level in $(PARTITIONS); do \
	  scripts/compare_abstracts.sh $(abspath $(BUILD))/$$level/views/$${level}_final.lef \
	    $(abspath $(BUILD))/$${level}_b0/views/$${level}_final.lef || exit 1; \
	done
	rm -rf $(xbar_slice_b0_dir)/results
	mkdir -p $(addprefix $(xbar_slice_b0_dir)/,results logs objects reports)
	cp $(addprefix $(xbar_slice_dir)/results/6_final.,def v sdc spef) $(xbar_slice_b0_dir)/results/
	$(xbar_slice_b0_closing) XBAR_A0_DEF=$(xbar_slice_dir)/results/6_final.def \
	  XBAR_B0_LEFS='$(twin_lef) $(foreach level,$(PARTITIONS),$(abspath $(BUILD))/$(level)_b0/views/$(level)_final.lef)' \
	  RUN_SCRIPT=$(PROJECT_ROOT)/eco/xbar_slice_b0.tcl RUN_LOG_NAME_STEM=6_0_b0_database run
	lefs=$$($(xbar_slice_b0_closing) -s print-ADDITIONAL_LEFS | sed 's/^ADDITIONAL_LEFS: *//') \
	  && $(xbar_slice_b0_closing) ADDITIONAL_LEFS="$$lefs $(twin_lef)" ADDITIONAL_GDS='$(twin_gds) $(xbar_slice_b0_gds)' do-gds

signoff-levels: signoff-xbar_slice_b0
signoff-xbar_slice_b0: xbar_slice-b0 b0-design $(foreach level,$(PARTITIONS),$(level)-b0)
	signoff run signoff/xbar_slice_b0.toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/xbar_slice_b0
