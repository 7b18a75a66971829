# Slice channel repeaters

# A net that stays inside the column crosses each partition between its
# driver and its loads on M7 alone, and the only legal places for its
# buffers are the channels. Placement repair put them in the strips instead,
# and an unbuffered scan output ran 700 um with 6 ns of slew. Each such net
# gets one repeater in every channel from its driver's to the last before
# its farthest load, at the mean x of the loads it drives, so that no run
# crosses more than one partition.
source $::env(PROJECT_ROOT)/flow/xbar_slice/column.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell BUFx6f_ASAP7_75t_L
set ::slice_bands [slice_column_bands $block]

# Return the band of a pin: a partition pin belongs to the band at its edge,
# and a cell that global placement left over a partition to the nearest.
proc pin_band { iterm } {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { abs($y - [$box yMin]) < abs($y - [$box yMax]) } {
      set y [expr { [$box yMin] - 1 }]
    } else {
      set y [expr { [$box yMax] + 1 }]
    }
  }
  set best 0
  set best_distance ""
  set index 0
  foreach band $::slice_bands {
    lassign $band low high
    set distance [expr { $y < $low ? $low - $y : ($y > $high ? $y - $high : 0) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set repeaters 0
set nets 0
set skipped 0
foreach net [slice_crossing_nets $block] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads [list $iterm [pin_band $iterm]]
    }
  }
  if { $driver == "" || [llength $loads] == 0 } {
    incr skipped
    continue
  }
  set first [pin_band $driver]
  set bands_of_loads [lmap load $loads { lindex $load 1 }]
  set north [tcl::mathfunc::max {*}$bands_of_loads]
  set south [tcl::mathfunc::min {*}$bands_of_loads]
  if { $north > $first && $south < $first } {
    incr skipped
    continue
  }
  set step [expr { $north > $first ? 1 : -1 }]
  set last [expr { $step > 0 ? $north : $south }]
  if { $last == $first } {
    continue
  }

  # insert from the farthest band back to the driver's, each repeater taking
  # the loads beyond its band, the repeater after it among them
  set net_name [$net getName]
  for { set band [expr { $last - $step }] } { $step * ($band - $first) >= 0 } { incr band [expr { -$step }] } {
    set beyond {}
    set sum_x 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { $step * ([pin_band $iterm] - $band) > 0 } {
        lappend beyond "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
      }
    }
    if { [llength $beyond] == 0 } {
      continue
    }
    lassign [lindex $::slice_bands $band] band_low band_high
    set x [expr { $sum_x / [llength $beyond] / double($dbu) }]
    set y [expr { ($band_low + $band_high) / 2.0 / $dbu }]
    incr repeaters
    insert_buffer -buffer_cell $repeater_cell -net $net_name -load_pins $beyond -location [list $x $y] \
      -buffer_name xing_$repeaters -net_name xing_${repeaters}_net
  }
  incr nets
}
puts "Channel repeaters: $repeaters on $nets nets across the partitions, $skipped nets left as they were"
