# Arbiter partition

export DESIGN_NAME = xbar_arbiter
export DESIGN_NICKNAME = xbar_arbiter

include $(PROJECT_ROOT)/flow/common/config.mk

# outline and layers
export XBAR_UTILIZATION = 52
export XBAR_ASPECT = 2 3
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/xbar_arbiter/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/common/partition_pdn.tcl

# scan chains as clock:first:last port index
export XBAR_SCAN_CHAINS = core_clk:0:6 ring_clk:7:7

# placement
export PLACE_DENSITY = 0.65
