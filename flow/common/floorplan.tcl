# Scan replacement and outline

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/scripts/scan_swap.tcl

# check the constraints before any work
check_constraints

# Hold every flop through the floorplan's dead-logic sweep, because synthesis
# kept each on purpose. Some have no load until the B0 change reaches them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}

# sum cell and macro area after scan replacement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The die is an exact aspect_width:aspect_height rectangle on the row and site
# grid, and the core sits a fixed margin inside it. A level with its own
# outline script, or a committed outline, skips this.
if { [env_var_exists_and_non_empty XBAR_OUTLINE_TCL] } {
  source $::env(XBAR_OUTLINE_TCL)
} elseif { ![env_var_exists_and_non_empty DIE_AREA] } {
  set target [expr { $::env(XBAR_UTILIZATION) / 100.0 }]
  lassign $::env(XBAR_ASPECT) aspect_width aspect_height
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set unit $row_height
  while { ($aspect_width * $unit) % $site_width != 0 || ($aspect_height * $unit) % $row_height != 0 } {
    incr unit $row_height
  }
  set margin [expr { 4 * $row_height }]
  while { (2 * $margin) % $site_width != 0 } {
    incr margin $row_height
  }

  set needed [expr { ($cell_area + $macro_area) / $target * $dbu * $dbu }]
  set best_error ""
  for { set k 1 } { $k < 100000 } { incr k } {
    set width [expr { $aspect_width * $unit * $k }]
    set height [expr { $aspect_height * $unit * $k }]
    if { $width <= 2 * $margin || $height <= 2 * $margin } {
      continue
    }
    set core [expr { double($width - 2 * $margin) * ($height - 2 * $margin) }]
    set error [expr { abs($core - $needed) }]
    if { $best_error != "" && $error > $best_error } {
      break
    }
    set best_error $error
    set die_width $width
    set die_height $height
  }
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
    [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
    [expr { double($margin) / $dbu }] [expr { double($margin) / $dbu }] \
    [expr { double($die_width - $margin) / $dbu }] [expr { double($die_height - $margin) / $dbu }]]
}

# report the outline
lassign $::env(DIE_AREA) die_llx die_lly die_urx die_ury
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set core_area [expr { ($core_urx - $core_llx) * ($core_ury - $core_lly) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set lines [list \
  [format "cell area after scan replacement  %10.1f um2" $cell_area] \
  [format "macro area                        %10.1f um2" $macro_area] \
  [format "die                               %.3f x %.3f um" \
    [expr { $die_urx - $die_llx }] [expr { $die_ury - $die_lly }]] \
  [format "core                              %.3f x %.3f um (%.1f um2)" \
    [expr { $core_urx - $core_llx }] [expr { $core_ury - $core_lly }] $core_area] \
  [format "starting utilization              %10.2f %%" $utilization] \
  "DIE_AREA = $::env(DIE_AREA)" \
  "CORE_AREA = $::env(CORE_AREA)"]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
  puts "Outline: $line"
  puts $report $line
}
close $report
