# Scan head registers of the partitions' chains
#
# The top's RTL starts each quadrant chain with a plain register
# (g_scan_head), which shifts the chain's data one cycle on its way from the
# south scan pin to the partition pin. The scan replacement has swapped it for
# a scan flop like every other; it goes back to the plain flop of the same
# drive and Vt here, before the stitcher collects the scan flops for the
# top's own chains, so that its D input stays on the scan pin. The scan
# replacement's replace_master does the swap.

set block [ord::get_db_block]
set db [ord::get_db]
set heads 0
foreach inst [$block getInsts] {
  if { ![string match *scan_head* [$inst getName]] } {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^SDFHx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    utl::error FLW 741 "Scan head [$inst getName] is $master_name, not a scan flop."
  }
  set master [$db findMaster DFFHQNx${drive}_$suffix]
  if { $master == "NULL" } {
    utl::error FLW 742 "No master DFFHQNx${drive}_$suffix for [$inst getName]."
  }
  foreach pin {SI SE} {
    if { [[$inst findITerm $pin] getNet] != "NULL" } {
      utl::error FLW 743 "Scan head [$inst getName] has its $pin connected before stitching."
    }
  }
  replace_master $inst $master
  incr heads
}
if { $heads != 40 } {
  utl::error FLW 744 "Found $heads scan head registers, expected 40 (one for each quadrant chain)."
}
puts "Scan heads: $heads head registers kept as plain flops"
