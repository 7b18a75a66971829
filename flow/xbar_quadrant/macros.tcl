# Staging SRAM field

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns 4
set rows 4
set channel 5.5

# find the SRAMs and the lane each one stages
set srams {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    utl::error FLW 731 "No lane index in SRAM name [$inst getName]."
  }
  if { [dict exists $srams $lane] } {
    utl::error FLW 732 "Lane $lane has two SRAMs."
  }
  dict set srams $lane $inst
}
if { [dict size $srams] != $columns * $rows } {
  utl::error FLW 733 "Found [dict size $srams] SRAMs, expected [expr { $columns * $rows }]."
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set band [expr { [$core dy] / double($rows) }]

# Lane 4r + c sits in row r, counted from the north, and column c, counted
# from the west. Each SRAM is mirrored so that its pins face the channel east
# of it, which holds that lane's controllers.
dict for {lane inst} $srams {
  set row [expr { $lane / $columns }]
  set column [expr { $lane % $columns }]
  set master [$inst getMaster]
  set x [expr { [$core xMin] + $column * ([$master getWidth] + $channel * $dbu) }]
  set x [expr { [$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width }]
  set y [expr { [$core yMax] - ($row + 0.5) * $band - [$master getHeight] / 2.0 }]
  set y [expr { [$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height }]
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation MY
}
