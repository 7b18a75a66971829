# Slack from extracted parasitics

source $::env(PROJECT_ROOT)/flow/common/corner_reports.tcl

# Read the constraints again, so that the port budgets count from the mean
# clock arrival of the routed tree, as sign-off does. The parasitics follow
# them, because a load that the constraints set is timed wrongly until the
# parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl

# The stock report annotates one corner only. Read the extracted parasitics
# for each corner, because the fast corner's hold is otherwise a few ps off.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corners final
