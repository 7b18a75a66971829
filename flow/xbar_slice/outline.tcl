# Slice outline

# The quadrants' scan head registers leave the scan flops first.
source $::env(PROJECT_ROOT)/flow/xbar_slice/scan_heads.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strips $::env(XBAR_STRIPS)
set quadrant [$db findMaster xbar_quadrant]
set arbiter [$db findMaster xbar_arbiter]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr { 4 * $row_height }]

# One column: arbiter at the south, four quadrant rows above it, with a
# channel under each quadrant and strips around the column.
set width [expr { [dict get $strips west] * $dbu + max([$quadrant getWidth], [$arbiter getWidth])
  + [dict get $strips east] * $dbu }]
set height [expr { [dict get $strips south] * $dbu + [$arbiter getHeight]
  + 4 * ([dict get $strips channel] * $dbu + [$quadrant getHeight]) + [dict get $strips north] * $dbu }]
set width [expr { int(ceil($width / double($site_width))) * $site_width }]
set height [expr { int(ceil($height / double($row_height))) * $row_height }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr { double($width + 2 * $margin) / $dbu }] [expr { double($height + 2 * $margin) / $dbu }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  [expr { double($margin) / $dbu }] [expr { double($margin) / $dbu }] \
  [expr { double($width + $margin) / $dbu }] [expr { double($height + $margin) / $dbu }]]
