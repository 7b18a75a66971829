# Slice partition column

# Return the west and east edges of the partition column in database units.
proc slice_column_edges { block } {
  set core [$block getCoreArea]
  set left [$core xMax]
  set right [$core xMin]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set left [expr { min($left, [$box xMin]) }]
      set right [expr { max($right, [$box xMax]) }]
    }
  }
  return [list $left $right]
}

# Return the free bands of the column from south to north, the south strip,
# the channels and the north strip, as {low high} in database units.
proc slice_column_bands { block } {
  set spans {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set bands {}
  set low [[$block getCoreArea] yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lappend bands [list $low [lindex $span 0]]
    set low [lindex $span 1]
  }
  lappend bands [list $low [[$block getCoreArea] yMax]]
  return $bands
}

# Return the nets that cross a partition inside the column: every pin lies
# between the column's edges, and the pins span more than one channel.
proc slice_crossing_nets { block } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [slice_column_edges $block] left right
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2 } {
      continue
    }
    set low ""
    set high ""
    set inside 1
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found || $x < $left || $x > $right } {
        set inside 0
        break
      }
      if { $low == "" || $y < $low } {
        set low $y
      }
      if { $high == "" || $y > $high } {
        set high $y
      }
    }
    if { $inside && $high - $low > 30 * $dbu } {
      lappend nets $net
    }
  }
  return $nets
}
