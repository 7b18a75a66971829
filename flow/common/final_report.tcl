# Slack from extracted parasitics

source $::env(PROJECT_ROOT)/flow/common/corner_reports.tcl

# The stock report annotates one corner only. Read the extracted parasitics
# for each corner, because the fast corner's hold is otherwise a few ps off.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corners final
