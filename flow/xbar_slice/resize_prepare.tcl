# Slice nets across the partitions

# A net between two channels, or between a channel and a partition pin at
# another height, crosses a partition on M7. The placement estimate prices
# it at the mean layer's resistance, 2.6 times M7's, and the placement
# repair buffered such nets in the strips beside the column, the nearest
# legal place, so that 2,400 global-routing cells over the partitions
# overflowed with horizontal runs out to those buffers. These nets are held
# from buffering until the clock tree (cts_repair.tcl), and their setup is
# repaired at global routing, whose parasitics know the layer.
source $::env(PROJECT_ROOT)/flow/xbar_slice/column.tcl
set held 0
foreach net [slice_crossing_nets [ord::get_db_block]] {
  $net setDoNotTouch 1
  incr held
}
puts "Crossing nets: $held held from buffering until the clock tree"
