# Faulty B0 database for the record of spare use

# move one spare flop by a site, as a placement change would
foreach inst [$b0 getInsts] {
  if { [string match spare_group*_flop_1 [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + [[[lindex [$b0 getRows] 0] getSite] getWidth] }] $y
    break
  }
}
