# Partition column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strips $::env(XBAR_STRIPS)
set column_x [expr { [$core xMin] + [dict get $strips west] * $dbu }]

# place a partition by name on the column's center line
proc place_partition { name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 735 "No partition $name in the slice."
  }
  set quadrant_width [[[ord::get_db] findMaster xbar_quadrant] getWidth]
  set x [expr { $x + ($quadrant_width - [[$inst getMaster] getWidth]) / 2 }]
  place_macro -macro_name $name -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation R0
  return [[$block findInst $name] getBBox]
}

# arbiter above the south strip, then rows 4 to 1 northward
set channel [expr { [dict get $strips channel] * $dbu }]
set box [place_partition u_arbiter $column_x [expr { [$core yMin] + [dict get $strips south] * $dbu }]]
foreach name {u_quadrant_in0_out1 u_quadrant_in1_out1 u_quadrant_in1_out0 u_quadrant_in0_out0} {
  set box [place_partition $name $column_x [expr { [$box yMax] + $channel }]]
}
