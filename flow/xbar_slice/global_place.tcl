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

source $::env(PROJECT_ROOT)/flow/common/global_place.tcl
