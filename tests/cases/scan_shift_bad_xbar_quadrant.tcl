# Quadrant chain 3 with two scan inputs swapped

set block [ord::get_db_block]

# find positions 10 and 500 of chain 3
set record [open $::env(SCAN_CHAINS)]
foreach line [split [read $record] "\n"] {
  lassign [split $line "\t"] chain position clock name
  if { $chain == 3 && $position == 10 } {
    set first [[$block findInst $name] findITerm SI]
  }
  if { $chain == 3 && $position == 500 } {
    set second [[$block findInst $name] findITerm SI]
  }
}
close $record

# swap their scan inputs
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
