# Quadrant partition

export DESIGN_NAME = xbar_quadrant
export DESIGN_NICKNAME = xbar_quadrant

include $(PROJECT_ROOT)/flow/common/config.mk

# staging memory
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# outline and layers
# The outline is frozen at the RTL freeze. It was derived from the
# synthesized area at 46% starting utilization in a 2:3 rectangle, which
# the floorplan still reports.
export DIE_AREA = 0 0 119.340 179.010
export CORE_AREA = 1.080 1.080 118.260 177.930
export XBAR_UTILIZATION = 46
export XBAR_ASPECT = 2 3
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/xbar_quadrant/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/xbar_quadrant/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export XBAR_MACRO_ORIENT = MY
export PDN_TCL = $(PROJECT_ROOT)/flow/common/partition_pdn.tcl

# scan chains as clock:first:last port index
export XBAR_SCAN_CHAINS = core_clk:0:8 ring_clk:9:9

# placement
export PLACE_DENSITY = 0.62
