# Shared flow settings

export PLATFORM = asap7

# synthesis
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1

# analysis
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/analysis.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/floorplan_release.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/common/macro_check.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/supply_check.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/detail_place.tcl
export XBAR_SCAN_MAX_LENGTH = 1000
export XBAR_SPARE_PITCH = 24
export XBAR_SPARE_CLOCK = core_clk
export XBAR_SPARE_MACRO_CLEARANCE = 1.0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
