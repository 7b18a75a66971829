# Slack at each corner

source $::env(PROJECT_ROOT)/flow/common/reports.tcl

# Setup and hold slack of every corner, then the stage summary and its worst
# setup paths. Hold paths go to a report of their own.
proc report_corners { stage } {
  set lines {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend lines \
      [format "%-5s worst setup slack %8.1f ps" $name [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
      [format "%-5s total negative    %8.1f ps" $name \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] \
      [format "%-5s worst hold slack  %8.1f ps" $name [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] \
      [format "%-5s total hold        %8.1f ps" $name \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set report [open $::env(REPORTS_DIR)/${stage}_corners.txt w]
  foreach line $lines {
    puts "Corners $stage: $line"
    puts $report $line
  }
  close $report

  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold.rpt
  report_timing_summary $stage
}
