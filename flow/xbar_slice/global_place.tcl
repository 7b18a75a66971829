# Slice global placement

source $::env(PROJECT_ROOT)/flow/xbar_slice/lane_drivers.tcl
source $::env(PROJECT_ROOT)/flow/common/global_place.tcl
