# Quadrant power grid

source $::env(PROJECT_ROOT)/flow/common/partition_pdn.tcl

# The SRAM grid's halo takes the core M5 straps out beside every SRAM, so
# the rows in the channels drew their current along up to 4 um of M1 and M2
# rail, and the channel between the second and third columns had no strap at
# all. The SRAM clock buffers at the row ends read 0.78% of static drop
# against the partition's 0.5%. Each SRAM column gets a strap pair just
# outside its halo on both sides, unless a core strap already stands there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set strap_pair [expr { 2 * 0.12 + 0.072 }]
set clearance 0.3

# column edges of the SRAM field
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend edges [list west [expr { [$box xMin] / double($dbu) }]] \
      [list east [expr { [$box xMax] / double($dbu) }]]
  }
}

# add a pair beside each edge that is not at the core's edge
foreach edge [lsort -unique $edges] {
  lassign $edge side x
  if { $side == "east" } {
    set left [expr { $x + 0.5 + $clearance }]
  } else {
    set left [expr { $x - 0.5 - $clearance - $strap_pair }]
  }
  if { $left < $core_left + $clearance || $left + $strap_pair > $core_right - $clearance } {
    continue
  }
  set offset [expr { $left - $core_left }]
  set phase [expr { fmod($offset - 0.3, 5.4) }]
  if { $phase < $strap_pair + $clearance || $phase > 5.4 - $strap_pair - $clearance } {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset \
    -number_of_straps 1
}
