# Stage reports

# Worst paths and a short summary of slack, cells and area for one stage.
proc report_timing_summary { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 1 -format end \
    > $::env(REPORTS_DIR)/${stage}_endpoints.rpt

  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set counts [dict create instances 0 buffers 0 inverters 0 flops 0 clock_gates 0 spares 0 macros 0 taps 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    if { [$master isBlock] } {
      dict incr counts macros
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { [string match TAPCELL* $name] } {
      dict incr counts taps
      continue
    }
    dict incr counts instances
    set cell_area [expr { $cell_area + $area }]
    if { [string match spare_group* [$inst getName]] } {
      dict incr counts spares
    } elseif { [regexp {^(BUF|HB)} $name] } {
      dict incr counts buffers
    } elseif { [regexp {^INV} $name] } {
      dict incr counts inverters
    } elseif { [regexp {^(SDF|DFF)} $name] } {
      dict incr counts flops
    } elseif { [regexp {^ICG} $name] } {
      dict incr counts clock_gates
    }
  }
  set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]

  set lines [list \
    [format "worst setup slack   %10.1f ps" $worst] \
    [format "total negative      %10.1f ps" $total]]
  dict for {key value} $counts {
    lappend lines [format "%-19s %10d" $key $value]
  }
  lappend lines \
    [format "cell area           %10.1f um2" $cell_area] \
    [format "macro area          %10.1f um2" $macro_area] \
    [format "utilization         %10.2f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

  set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  foreach line $lines {
    puts "Summary $stage: $line"
    puts $report $line
  }
  close $report
}
