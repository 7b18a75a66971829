# Abstract obstructions over the whole outline

# The top must keep out of every point of a partition on the partition's
# layers, but write_abstract_lef bloats each layer only to the extent of its
# shapes, which differs between the placed and the routed block by a few
# nanometres. Each obstruction therefore covers the die of the block.
proc write_partition_abstract { file } {
  write_abstract_lef -bloat_occupied_layers $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  %g %g %g %g ;" [expr { double([$die xMin]) / $dbu }] \
    [expr { double([$die yMin]) / $dbu }] [expr { double([$die xMax]) / $dbu }] \
    [expr { double([$die yMax]) / $dbu }]]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obs 0
  set rewritten 0
  set result {}
  foreach line $lines {
    if { [regexp {^ *OBS *$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^ *END *$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^( *)RECT } $line -> indent] } {
      set line "$indent$outline"
      incr rewritten
    }
    lappend result $line
  }
  if { $rewritten == 0 } {
    utl::error FLW 791 "No obstruction found in $file."
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  puts "Abstract: $rewritten obstructions of $file cover the die"
}
