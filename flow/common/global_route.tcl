# Reports after global routing

source $::env(PROJECT_ROOT)/flow/common/corner_reports.tcl
report_corners global_route
