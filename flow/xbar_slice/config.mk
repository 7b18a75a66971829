# Slice top

export DESIGN_NAME = xbar_slice
export DESIGN_NICKNAME = xbar_slice

include $(PROJECT_ROOT)/flow/common/config.mk

# partitions from their placed views for synthesis, else from their routed
# views, whose slow corner serves the stages that time one corner
ifeq ($(XBAR_PARTITION_VIEWS),placed)
export ADDITIONAL_LEFS = $(XBAR_BUILD)/xbar_quadrant/views/xbar_quadrant.lef \
  $(XBAR_BUILD)/xbar_arbiter/views/xbar_arbiter.lef
export ADDITIONAL_LIBS = $(XBAR_BUILD)/xbar_quadrant/views/xbar_quadrant.lib \
  $(XBAR_BUILD)/xbar_arbiter/views/xbar_arbiter.lib
else
export ADDITIONAL_LEFS = $(XBAR_BUILD)/xbar_quadrant/views/xbar_quadrant_final.lef \
  $(XBAR_BUILD)/xbar_arbiter/views/xbar_arbiter_final.lef
export ADDITIONAL_LIBS = $(XBAR_BUILD)/xbar_quadrant/views/xbar_quadrant_slow.lib \
  $(XBAR_BUILD)/xbar_arbiter/views/xbar_arbiter_slow.lib
endif

# The reader checks every module in the RTL files, the staging memory wrapper
# too, so the SRAM must be declared although the top holds none.
export ADDITIONAL_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Strips and channels around the partition column in um. The west strip holds
# the ingress registers and long lines, the east strip the merge and egress
# registers, the south strip the port buffers and the arbiter's clock tap. The
# first global route of the top overflowed in the middle of a 50 um west
# strip, where the lines of inputs 16 to 31 meet the mid-column stage of
# inputs 0 to 15, so it is 70 um.
export XBAR_STRIPS = west 70 east 35 south 10 north 10 channel 10

# outline and layers
export XBAR_OUTLINE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/outline.tcl
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/xbar_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/xbar_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export XBAR_MACRO_ORIENT = R0
export PDN_TCL = $(PROJECT_ROOT)/flow/xbar_slice/pdn.tcl

# scan chains as clock:first:last port index
export XBAR_SCAN_CHAINS = core_clk:48:55 ring_clk:56:56

# placement
export PLACE_DENSITY = 0.55

# The partition views block M1 to M6 over half the die, and the placer counts
# every tile there as overflowed, so its congestion spreading never converges.
# Timing-driven placement buffered the lane nets along the partitions' pin
# column, where the lane drivers placed after it could no longer spread them,
# so placement here is driven by wire length alone, and the resize step
# buffers the nets once the drivers stand.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/schedule_stages.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/xbar_slice/resize_prepare.tcl
