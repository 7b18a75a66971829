# Supply connection

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_supplies -floorplanning
