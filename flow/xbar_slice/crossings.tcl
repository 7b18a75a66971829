# Slice crossings between the strips

# A net with a driver in one strip and loads in the other, with no channel
# between their heights, has no legal path across the partition between them,
# because the partition leaves no horizontal layer free there, and the global
# router did not find the detour through a channel (a ring reset buffer at x
# 69 um drove loads at x 192 um, both 70 um from the nearest channel). Such
# loads get a buffer in the channel nearest to the middle of the crossing.
# This runs on the legal placement before global routing, because the repair
# steps before it place their buffers over the partitions and legalization
# then pushes them into either strip.
source $::env(PROJECT_ROOT)/flow/xbar_slice/column.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [slice_column_edges $block] column_left column_right
set column_middle [expr { ($column_left + $column_right) / 2 }]

# middle heights of the south strip, the channels and the north strip
set channels {}
foreach band [slice_column_bands $block] {
  lappend channels [expr { ([lindex $band 0] + [lindex $band 1]) / 2 }]
}

proc strip_side { x } {
  upvar column_left left column_right right
  if { $x < $left } {
    return west
  } elseif { $x > $right } {
    return east
  }
  return column
}

set inserted 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_side [strip_side $driver_x]
  if { $driver_side == "column" } {
    continue
  }
  set loads {}
  set load_y 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set side [strip_side $x]
    if { $side == "column" || $side == $driver_side } {
      continue
    }
    set between 0
    foreach channel $channels {
      if { $channel > min($y, $driver_y) && $channel < max($y, $driver_y) } {
        set between 1
      }
    }
    if { !$between } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set load_y [expr { $load_y + $y }]
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set middle [expr { ($driver_y + $load_y / [llength $loads]) / 2 }]
  set best [lindex $channels 0]
  foreach channel $channels {
    if { abs($channel - $middle) < abs($best - $middle) } {
      set best $channel
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $loads \
    -location [list [expr { $column_middle / double($dbu) }] [expr { $best / double($dbu) }]] \
    -buffer_name strip_crossing_$inserted -net_name strip_crossing_${inserted}_net
  incr inserted
}
puts "Crossings: $inserted buffers in the channels for nets between the strips"
if { $inserted > 0 } {
  detailed_placement
  global_connect
}
