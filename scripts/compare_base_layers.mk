# Base layer comparison of A0 and B0

BUILD ?= build
BASE_LEVEL ?= xbar_arbiter
BASE_A0_GDS ?= $(BUILD)/$(BASE_LEVEL)/results/6_final.gds
BASE_B0_GDS ?= $(BUILD)/$(BASE_LEVEL)_b0/results/6_final.gds
BASE_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
BASE_LAYERS_OUT ?= $(BUILD)/checks/base_layers

.PHONY: compare-base-layers compare-base-layers-bad

# every layer under M1 of the level's two GDS, flat
compare-base-layers: $(BASE_A0_GDS) $(BASE_B0_GDS)
	@echo "== $(BASE_LEVEL): base layers of A0 and B0"
	mkdir -p $(BASE_LAYERS_OUT)
	$(PYTHON_EXE) scripts/compare_base_layers.py --layer-map $(BASE_LAYER_MAP) \
	  --report $(BASE_LAYERS_OUT)/$(BASE_LEVEL).txt $(BASE_A0_GDS) $(BASE_B0_GDS)

# The comparison must find the cell that the test case moves. Status 1 is a
# difference found, so a comparison that cannot run (status 2) fails here too.
compare-base-layers-bad: $(BASE_A0_GDS) tests/cases/compare_base_layers_bad.py
	@echo "== $(BASE_LEVEL): base layers of A0 and a copy with a cell moved, which must differ"
	mkdir -p $(BASE_LAYERS_OUT)
	$(PYTHON_EXE) tests/cases/compare_base_layers_bad.py $(BASE_A0_GDS) $(BASE_LAYERS_OUT)/$(BASE_LEVEL)_moved.gds
	status=0; $(PYTHON_EXE) scripts/compare_base_layers.py --layer-map $(BASE_LAYER_MAP) \
	  --report $(BASE_LAYERS_OUT)/$(BASE_LEVEL)_moved.txt $(BASE_A0_GDS) $(BASE_LAYERS_OUT)/$(BASE_LEVEL)_moved.gds \
	  || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "expected a base-layer difference, the comparison ended with $$status"; exit 1; fi
	grep -q "^DIFF 7/0 Gate" $(BASE_LAYERS_OUT)/$(BASE_LEVEL)_moved.txt
	rm -f $(BASE_LAYERS_OUT)/$(BASE_LEVEL)_moved.gds
	@echo "== $(BASE_LEVEL): the moved cell was found"
