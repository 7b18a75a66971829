# Macro legality

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
check_macros
