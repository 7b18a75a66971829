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
