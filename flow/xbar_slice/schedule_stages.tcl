# Slice schedule stages

# The schedule inputs of a quadrant leave the top 300 ps after the clock, so
# the third stage of each output half must stand beside its quadrant's south
# pins, and the stages before it no more than one row apart. Placement driven
# by wire length alone put these registers anywhere between the arbiter and
# the rows. Each register is held in its channel, below the quadrant that
# its bit reaches, while global placement runs, and is released for
# legalization afterwards (global_place.tcl).
#
#   half 1 (rows 4 and 3): stages 1 and 2 and the row 4 copy above the
#   arbiter, the row 3 copy below row 3
#   half 0 (rows 2 and 1): stage 1 below row 3, stage 2 and the row 2 copy
#   below row 2, the row 1 copy below row 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# quadrant of each half and side
set quadrants {}
foreach half {0 1} {
  foreach side {lower upper} input {0 1} {
    set quadrant [$block findInst u_quadrant_in${input}_out${half}]
    if { $quadrant == "NULL" } {
      utl::error FLW 736 "No quadrant u_quadrant_in${input}_out${half} in the slice."
    }
    dict set quadrants $half $side $quadrant
  }
}

# Return the origin of the highest row under a quadrant, the first row of
# the channel below it.
proc channel_top { inst } {
  set box [$inst getBBox]
  set top ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= [$box yMin] && [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] } {
      if { $top == "" || [$row_box yMin] > $top } {
        set top [$row_box yMin]
      }
    }
  }
  if { $top == "" } {
    utl::error FLW 739 "No row below [$inst getName]."
  }
  return $top
}

# channel row that starts each stage, counted downward from the channel top
set channel_of [dict create \
  1 [dict create stage1 {lower 6} stage2 {lower 3} lower {lower 0} upper {upper 0}] \
  0 [dict create stage1 {upper_of_half1 3} stage2 {upper 3} upper {upper 0} lower {lower 0}]]

# Return the quadrant pin whose x a register of one stage takes.
proc stage_pin { stage signal index } {
  if { $signal == "load" || $signal == "realign" } {
    return schedule_$signal
  }
  if { $signal == "valid" } {
    return "schedule_valid\[$index\]"
  }
  if { $stage == "lower" || $stage == "upper" } {
    return "schedule_input\[$index\]"
  }
  set output [expr { $index / 5 }]
  set bit [expr { $index % 5 }]
  if { $bit == 4 } {
    return "schedule_valid\[$output\]"
  }
  return "schedule_input\[[expr { 4 * $output + $bit }]\]"
}

# The schedule pins span the middle half of a quadrant's south edge, and
# the runs between channels over that width overflowed M7 over row 4 in
# global routing. The registers keep their pins' order but spread over the
# whole column, and the third stage reaches its pin along the channel.
source $::env(PROJECT_ROOT)/flow/xbar_slice/column.tcl
lassign [slice_column_edges $block] column_left column_right
set pins_left ""
set pins_right ""
foreach iterm [[dict get $quadrants 0 lower] getITerms] {
  if { [string match schedule_* [[$iterm getMTerm] getName]] } {
    lassign [$iterm getAvgXY] found x y
    set x [expr { $x - [[[dict get $quadrants 0 lower] getBBox] xMin] }]
    if { $pins_left == "" || $x < $pins_left } {
      set pins_left $x
    }
    if { $pins_right == "" || $x > $pins_right } {
      set pins_right $x
    }
  }
}
set margin [expr { 3 * $dbu }]
set stretch [expr { double($column_right - $column_left - 2 * $margin) / ($pins_right - $pins_left) }]
set spread_left [expr { $column_left + $margin }]

set placed 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {^g_output_half\[([01])\]\.u_schedule_pipe\.(stage1|stage2|lower|upper)_(load|realign|valid|input)(?:\[([0-9]+)\])?\$} \
      $name match half stage signal index] } {
    continue
  }
  if { $index == "" } {
    set index 0
  }
  lassign [dict get $channel_of $half $stage] side first_row
  if { $side == "upper_of_half1" } {
    set quadrant [dict get $quadrants 1 upper]
  } else {
    set quadrant [dict get $quadrants $half $side]
  }
  set pin [$quadrant findITerm [stage_pin $stage $signal $index]]
  if { $pin == "NULL" } {
    utl::error FLW 737 "No schedule pin for $name."
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set spread_x [expr { $spread_left + ($pin_x - [[$quadrant getBBox] xMin] - $pins_left) * $stretch }]

  # stack neighbouring bits on three rows, so that they do not all overlap
  set row [expr { $first_row + $index % 3 }]
  set x [expr { round($spread_x - [[$inst getMaster] getWidth] / 2) }]
  set y [expr { [channel_top $quadrant] - $row * $row_height }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
if { $placed != 2 * (2 * (2 + 16 + 80) + 2 * (2 + 16 + 64)) } {
  utl::error FLW 738 "Placed $placed schedule registers, expected every stage of both halves."
}
puts "Schedule stages: $placed registers held in the channels"
