# Spares, scan chains and checks after global placement

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl

# add spares, then stitch every scan flop by location
source $::env(PROJECT_ROOT)/scripts/spares.tcl
source $::env(PROJECT_ROOT)/scripts/scan_stitch.tcl
source $::env(PROJECT_ROOT)/scripts/spare_record.tcl
global_connect

# hold the placed design to its constraints, macros and supplies
check_constraints
check_unconstrained_endpoints
check_macros
check_supplies -floorplanning

# report timing at global placement
estimate_parasitics -placement
report_timing_summary global_place
