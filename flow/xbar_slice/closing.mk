# Top clock tree, routing and stream

include $(PROJECT_ROOT)/flow/xbar_slice/config.mk
include $(PROJECT_ROOT)/flow/common/closing.mk

# partition views of each corner
partition_views = $(foreach level,xbar_quadrant xbar_arbiter,$(XBAR_BUILD)/$(level)/views/$(level)_$(1).lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call partition_views,slow)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call partition_views,fast)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call partition_views,typical)

# Own core clock distribution, then the register branches from the tree
# builder. Chains step in stages of about 71 um, and the top's register
# bands sit two pad stages behind the quadrant taps, the share of the
# quadrant's own insertion that the bands' hubs and branches leave, as the
# specification's clocking section derives.
export XBAR_CLOCK_STAGE = 71
export XBAR_CLOCK_TRUNK_INSET = 20
export XBAR_CLOCK_PAD_STAGES = 2
export XBAR_CLOCK_TAP_STAGES = 3
# The arbiter's request registers sit early in its own tree, so that its tap
# takes one more delay stage (about 24 ps at SS), as the specification's
# clocking section derives.
export XBAR_CLOCK_ARBITER_TAP_EXTRA = 1
export XBAR_CLOCK_ARBITER_NODE_DELAY = 2
export XBAR_CLOCK_BAND = 47
export XBAR_CLOCK_GATE_STAGES = 3
export XBAR_CLOCK_BRANCH_SINKS = 12
# The top's ring sinks sit behind four delay stages, about the 120 ps at SS
# of a quadrant's ring tree from its pin to its ring registers.
export XBAR_RING_SINK_STAGES = 4
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/xbar_slice/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/xbar_slice/cts_repair.tcl

# M7 over the partitions, as the routing step's own script explains. Detailed
# routing gets the range back that ends at M7, because the global router's
# range ends at the supply layer above it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/global_route_prepare.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/detail_route_prepare.tcl

# The routed top of route-15 read 400 to 470 ps of slew on about 300 nets
# that the repair at global route had brought under 80% of the 320 ps limit,
# up to 1.8 times the estimate, where the wire runs long through the strips
# and channels. The top's repairs therefore aim 45% low.
export SLEW_MARGIN = 45
