# Hand-off views

# make handoff-a0 and make handoff-b0 collect what chip integration reads
# into build/handoff/REVISION. The kit has one set of extraction rules for
# every corner, so each level's single SPEF serves all of them.
handoff_levels_a0 = $(LEVELS)
handoff_levels_b0 = $(addsuffix _b0,$(LEVELS))

# the B0 top's views, timed against the B0 partitions' views
xbar_slice_b0_libs = $(foreach corner,SLOW FAST TYPICAL,$(corner)_LIB_FILES="$$($(xbar_slice_b0_closing) -s \
  print-$(corner)_LIB_FILES | sed -e 's/^[A-Z_]*: *//' $(foreach level,$(PARTITIONS),-e 's|/$(level)/views/|/$(level)_b0/views/|g'))")

$(foreach corner,$(view_corners),$(xbar_slice_b0_dir)/views/xbar_slice_$(corner).lib) $(xbar_slice_b0_dir)/views/xbar_slice_final.lef &: \
  $(xbar_slice_b0_dir)/results/6_final.gds flow/common/final_views.tcl flow/common/abstract_outline.tcl \
  $(foreach level,$(PARTITIONS),$(foreach corner,$(view_corners),$(abspath $(BUILD))/$(level)_b0/views/$(level)_$(corner).lib))
	@echo "== xbar_slice B0: views"
	mkdir -p $(xbar_slice_b0_dir)/views
	for corner in $(view_corners); do \
	  $(xbar_slice_b0_closing) $(xbar_slice_b0_libs) CORNERS=$$corner XBAR_VIEW_CORNERS='$(view_corners)' \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/final_views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

.PHONY: handoff-a0 handoff-b0
handoff-a0: xbar_slice-gds $(addsuffix -final-views,$(LEVELS))
handoff-b0: xbar_slice-b0 $(foreach corner,$(view_corners),$(xbar_slice_b0_dir)/views/xbar_slice_$(corner).lib)

# copy each file under its level's name and list it
handoff-a0 handoff-b0:
	@revision=$(@:handoff-%=%); out=$(abspath $(BUILD))/handoff/$$revision; \
	rm -rf $$out && mkdir -p $$out/gds $$out/lef $$out/lib $$out/netlist $$out/spef $$out/sdc || exit 1; \
	top=$(abspath $(BUILD))/$(if $(filter handoff-b0,$@),xbar_slice_b0,xbar_slice); \
	cp $$top/results/6_final.gds $$out/gds/xbar_slice.gds || exit 1; \
	cp $$top/views/xbar_slice_final.lef $$out/lef/xbar_slice.lef || exit 1; \
	for corner in $(view_corners); do cp $$top/views/xbar_slice_$$corner.lib $$out/lib/ || exit 1; done; \
	for level in $(LEVELS); do \
	  dir=$(abspath $(BUILD))/$$level$(if $(filter handoff-b0,$@),_b0); \
	  cp $$dir/results/6_final.v $$out/netlist/$$level.v || exit 1; \
	  cp $$dir/results/6_final.spef $$out/spef/$$level.spef || exit 1; \
	  for mode in func shift; do cp constraints/$$level.$$mode.sdc $$out/sdc/ || exit 1; done; \
	done; \
	echo "Hand-off $$revision in $$out:"; \
	cd $$out && find . -type f | sort | sed 's|^\./|  |'
