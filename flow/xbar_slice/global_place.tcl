# Slice global placement

source $::env(PROJECT_ROOT)/flow/xbar_slice/lane_drivers.tcl

# The core reset register drives the reset pin of every partition, the
# northmost some 700 um above the reset port, and global placement left it
# beside the port, so that path missed setup by 164 ps after the clock tree.
# The register moves to the west strip halfway between the port and the
# northmost reset pin, which splits the distance between its two paths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_register ""
foreach inst [$block getInsts] {
  if { [string match core_reset_pipe* [$inst getName]] } {
    set reset_register $inst
  }
}
if { $reset_register == "" } {
  utl::error FLW 732 "No core reset register in the slice."
}
lassign [[$block findBTerm core_rst_n] getFirstPinLocation] found port_x port_y
set pin_y $port_y
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [[$inst findITerm core_rst_n] getAvgXY] found x y
    set pin_y [expr { max($pin_y, $y) }]
  }
}
lassign [slice_column_edges $block] column_left column_right
set reset_x [expr { $column_left - round(8 * $dbu) }]
set reset_y [expr { ($port_y + $pin_y) / 2 }]
$reset_register setLocation $reset_x $reset_y

# The register has only QN, so an inverter drives the reset net. It goes
# along, or the net would still start beside the port.
foreach iterm [[[$reset_register getFirstOutput] getNet] getITerms] {
  set cell [$iterm getInst]
  if { [$iterm isInputSignal] && [string match INV* [[$cell getMaster] getName]] } {
    $cell setLocation $reset_x $reset_y
  }
}
puts [format "Reset: %s at %.2f %.2f um" [$reset_register getName] \
  [expr { $reset_x / double($dbu) }] [expr { $reset_y / double($dbu) }]]

# Release the schedule stages that schedule_stages.tcl held, so that
# legalization can move them.
set released 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Schedule stages: $released registers released"

# Global placement left the buffers of the south scan ports beside the
# quadrants' pins, up to 700 um from their ports, so that one output buffer
# drove the whole wire with 1.8 ns of slew. Every port buffer that stands
# more than 20 um from its port moves to the port, and the resize step then
# buffers the long net behind it. The scan stitch, which runs after this
# first move, puts the buffer of each of the top's own scan outputs beside
# the chain's last flop, up to 440 um from its port, where it drove up to
# 1.0 ns of slew onto the port (route-15), so the move runs again after it.
proc move_port_buffers { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^((input|output)[0-9]+|scan_out_[0-9]+_buffer)$} [$inst getName]]
        && [string match BUF* [[$inst getMaster] getName]] } {
        set buffer $inst
      }
    }
    if { $buffer == "" } {
      continue
    }
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set box [$buffer getBBox]
    if { abs([$box xMin] - $port_x) + abs([$box yMin] - $port_y) <= 20 * $dbu } {
      continue
    }
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr { min(max($port_x, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($port_y, [$core yMin]), [$core yMax] - $height) }]
    $buffer setLocation $x $y
    incr moved
  }
  return $moved
}
puts "Port buffers: [move_port_buffers] moved to their ports"

source $::env(PROJECT_ROOT)/flow/xbar_slice/channel_repeaters.tcl

source $::env(PROJECT_ROOT)/flow/common/global_place.tcl

# the scan outputs' buffers, which the stitch has just made
puts "Port buffers: [move_port_buffers] moved to their ports after the scan stitch"
