# Threshold voltage swap on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/corner_reports.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# The SLVT and RVT cells share their LVT twins' footprint and pins, so a swap
# keeps every wire and via. The layout only changes in its implant layers.
# The corner libraries of this step include both twins.
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Extract the routed wires and time both corners on them. Extraction drops
# the router's patch wires from the database, so this session only chooses
# the swaps, and the next applies them to the database as routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/vt_eco.spef
write_spef $spef
foreach name [sta::scenes] {
  read_spef -corner $name $spef
}
set_propagated_clock [all_clocks]
report_corners vt_eco_before

# SLVT share that the swaps may reach, against the specification's 25%
set share_limit 20.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_cells
  }
}

# A path's pins include its clock tree. Cells that drive a clock net keep
# their Vt, so that insertion delays stay as built.
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Swap the data cells of every path that misses the setup margin, worst
# first, until none is left or a pass finds nothing to swap. Slack limits are
# in the constraints' unit, ps.
set margin $::env(SETUP_SLACK_MARGIN)
set swapped {}
for { set pass 1 } { $pass <= 10 } { incr pass } {
  set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if { [llength $path_ends] == 0 } {
    break
  }
  set count 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || [dict exists $swapped [[$iterm getInst] getName]] } {
        continue
      }
      set inst [$iterm getInst]
      if { [drives_clock $inst] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] } {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */$twin] 0]
      if { $cell == "" || 100.0 * ($slvt_cells + 1) / $cells > $share_limit } {
        continue
      }
      replace_cell [get_cells [$inst getName]] $cell
      dict set swapped [$inst getName] $master
      incr slvt_cells
      incr count
    }
  }
  puts [format "VT ECO: pass %d, %d paths under the margin, %d cells swapped" $pass [llength $path_ends] $count]
  if { $count == 0 } {
    break
  }
}

# Undo a swap on any path that the swaps pushed under the hold margin at
# either corner.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set restored 0
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm != "NULL" && [dict exists $swapped [[$iterm getInst] getName]] } {
        set name [[$iterm getInst] getName]
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
        dict unset swapped $name
        incr slvt_cells -1
        incr count
      }
    }
  }
  incr restored $count
  if { $count == 0 } {
    break
  }
}
puts [format "VT ECO: %d cells swapped to SLVT, %d restored for hold, SLVT share %.2f %%" \
  [expr { [dict size $swapped] }] $restored [expr { 100.0 * $slvt_cells / $cells }]]

# Read the constraints again, so that the port budgets count from the mean
# clock arrival of the routed tree, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
foreach name [sta::scenes] {
  read_spef -corner $name $spef
}

# Return the rectangles of a master's pin, placed as the instance is.
proc placed_pin_rects { inst master pin } {
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      if { $orient == "MY" || $orient == "R180" } {
        lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
      } elseif { $orient != "R0" && $orient != "MX" } {
        utl::error FLW 776 "Hold swap of [$inst getName] meets orientation $orient."
      }
      if { $orient == "MX" || $orient == "R180" } {
        lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
      }
      lappend rects [list [expr { [$box xMin] + $x1 }] [expr { [$box yMin] + $y1 }] \
        [expr { [$box xMin] + $x2 }] [expr { [$box yMin] + $y2 }]]
    }
  }
  return $rects
}

# Return 1 if a point with a margin lies inside one of the rectangles.
proc point_inside { rects x y margin } {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if { $x1 <= $x - $margin && $x + $margin <= $x2 && $y1 <= $y - $margin && $y + $margin <= $y2 } {
      return 1
    }
  }
  return 0
}

# Return 1 if every pin access via of the instance lies on the same pin of
# the other master, so that the routed wires still reach it.
proc access_kept { inst master } {
  set half_cut 9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set old_rects [placed_pin_rects $inst [$inst getMaster] $pin]
    set new_rects [placed_pin_rects $inst $master $pin]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op != $odb::dbWireDecoder_TECH_VIA || [[$decoder getTechVia] getName] != "VIA12" } {
        continue
      }
      lassign [$decoder getPoint] x y
      if { [point_inside $old_rects $x $y 0] && ![point_inside $new_rects $x $y $half_cut] } {
        return 0
      }
    }
  }
  return 1
}

# Swap the buffers of paths under the hold target for hold buffers. HB2xp67
# has the size of BUFx2 and pins that hold its pin access vias, so the swap
# keeps every wire. Where a via would miss the hold buffer's pin, the buffer
# and the capturing register take their RVT twins instead, which gave 7 ps at
# FF on the lane inputs against 20 ps for the hold buffer. The target keeps a
# margin for the parasitics of the level above and for the reference
# register, which sign-off picks for one corner at a time.
set hold_target 12.0
set hold_cell [[ord::get_db] findMaster HB2xp67_ASAP7_75t_L]
set hold_swapped {}
set rvt_swaps 0

# Record a swap of one instance, keeping the master of the routed database.
proc hold_swap { inst to } {
  global swapped hold_swapped slvt_cells
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $swapped $name] } {
    set master [dict get $swapped $name]
    dict unset swapped $name
    incr slvt_cells -1
  } elseif { [string match *_SL $master] } {
    incr slvt_cells -1
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  dict set hold_swapped $name $master
}

foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $hold_target -sort_by_slack] {
  set misfit 0
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $hold_swapped [$inst getName]] || ![regexp {^BUFx2_ASAP7_75t_(L|SL)$} $master] \
      || [drives_clock $inst] } {
      continue
    }
    if { [access_kept $inst $hold_cell] } {
      hold_swap $inst [$hold_cell getName]
    } else {
      hold_swap $inst BUFx2_ASAP7_75t_R
      set misfit 1
    }
  }
  set capture [sta::sta_to_db_pin [$path_end pin]]
  if { $misfit && $capture != "NULL" } {
    set inst [$capture getInst]
    if { ![dict exists $hold_swapped [$inst getName]] \
      && [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {_ASAP7_75t_R} twin] \
      && [llength [get_lib_cells -quiet */$twin]] > 0 } {
      hold_swap $inst $twin
      incr rvt_swaps
    }
  }
}

# Undo a hold swap on any path that it pushed under the setup margin.
set undone 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm != "NULL" && [dict exists $hold_swapped [[$iterm getInst] getName]] } {
      set name [[$iterm getInst] getName]
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $hold_swapped $name]] 0]
      dict unset hold_swapped $name
      incr undone
    }
  }
}
dict for {name master} $hold_swapped {
  dict set swapped $name $master
}
puts [format "VT ECO: %d cells swapped for hold, %d of them registers to RVT, %d undone for setup" \
  [dict size $hold_swapped] $rvt_swaps $undone]

# record the swaps beside the database
set record [open $::env(RESULTS_DIR)/vt_eco.tsv w]
puts $record "instance\tfrom\tto"
dict for {name master} $swapped {
  puts $record "$name\t$master\t[[[$block findInst $name] getMaster] getName]"
}
close $record
report_corners vt_eco
