# Records and checks after detailed placement

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/reports.tcl

# Restore the clock wire setting, which the stage's own setRC.tcl replaced.
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
estimate_parasitics -placement
global_connect

source $::env(PROJECT_ROOT)/scripts/spare_record.tcl
check_macros
check_supplies
report_timing_summary place
