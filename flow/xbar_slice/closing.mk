# Top clock tree, routing and stream

include $(PROJECT_ROOT)/flow/xbar_slice/config.mk
include $(PROJECT_ROOT)/flow/common/closing.mk

# partition views of each corner
partition_views = $(foreach level,xbar_quadrant xbar_arbiter,$(XBAR_BUILD)/$(level)/views/$(level)_$(1).lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call partition_views,slow)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call partition_views,fast)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call partition_views,typical)

# own clock trunk, then the register branches from the tree builder
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/xbar_slice/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/xbar_slice/cts_repair.tcl

# M7 over the partitions, as the routing step's own script explains. Detailed
# routing gets the range back that ends at M7, because the global router's
# range ends at the supply layer above it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/global_route_prepare.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/detail_route_prepare.tcl
