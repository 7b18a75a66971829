# Checks after detailed routing

source $::env(PROJECT_ROOT)/flow/common/checks.tcl

# Bring every repair and diode cell onto the supplies before the grid check.
global_connect
check_supplies
