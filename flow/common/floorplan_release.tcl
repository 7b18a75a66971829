# Flops free again

# Release the flops held through the dead-logic sweep, because repair and the
# tree builder must reach them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
  }
}
