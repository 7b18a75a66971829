# Floorplan and scan target check

source $::env(SCRIPTS_DIR)/load.tcl

# Targets per level. The flow's own settings are held to these too, so a wrong
# setting fails here even when the flow follows it faithfully.
set targets {
  xbar_quadrant {
    utilization 46 aspect {2 3} top_layer M6 supply_layers {M1 M2 M5 M6} supply_pin_layer M6
    macros 16 macro_orient MY macro_pins_face east channel {5.0 6.0} keepout 0.5
    chains {core_clk 0 8 ring_clk 9 9} chain_limit 1000
    pins {
      lane_in_* west {M4 M6}
      lane_out_* east {M4 M6}
      * south {M5}
    }
    middle_pins {core_clk south}
  }
  xbar_arbiter {
    utilization 52 aspect {2 3} top_layer M6 supply_layers {M1 M2 M5 M6} supply_pin_layer M6
    macros 0
    chains {core_clk 0 6 ring_clk 7 7} chain_limit 1000
    pins {
      schedule_* north {M5}
      * south {M5}
    }
  }
  xbar_slice {
    top_layer M7 supply_layers {M1 M2 M5 M6 M7 M8 M9} supply_pin_layer M9
    macros 5 macro_orient R0 row_channel {0.0 12.0} keepout 1.0
    chains {core_clk 48 55 ring_clk 56 56} chain_limit 1000
    pins {
      ingress_* west {M4 M6}
      egress_* east {M4 M6}
      core_clk west {M6}
      * south {M5}
    }
    middle_pins {core_clk west}
    faces {
      ingress {0 7} {u_quadrant_in0_out0}
      ingress {16 31} {u_quadrant_in1_out0 u_quadrant_in1_out1}
      ingress {8 15} {u_quadrant_in0_out1}
      egress {0 15} {u_quadrant_in0_out0 u_quadrant_in1_out0}
      egress {16 31} {u_quadrant_in1_out1 u_quadrant_in0_out1}
    }
    spares_outside_macros 1
  }
}
set utilization_tolerance 1.0
set spare_share 2.0
set spare_reach 20.0
set spare_pitch_limit 28.0
set slvt_limit 25.0

set level $::env(DESIGN_NAME)
if { ![dict exists $targets $level] } {
  utl::error FLW 760 "No floorplan targets for $level."
}
set target [dict get $targets $level]
set faults 0
set report_name check_floorplan_[file rootname [file tail $::env(XBAR_CHECK_DB)]].txt
if { [env_var_exists_and_non_empty XBAR_CHECK_EDIT] } {
  set report_name [file rootname [file tail $::env(XBAR_CHECK_EDIT)]].txt
}
set report [open $::env(REPORTS_DIR)/$report_name w]

proc verdict { name ok detail } {
  global faults report
  set line [format "%s %-14s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  puts $line
  puts $report $line
  if { !$ok } {
    incr faults
  }
}

proc target_value { key { default "" } } {
  global target
  if { [dict exists $target $key] } {
    return [dict get $target $key]
  }
  return $default
}

puts "Check: reading [file tail $::env(XBAR_CHECK_DB)]"
read_db $::env(XBAR_CHECK_DB)
if { [env_var_exists_and_non_empty XBAR_CHECK_EDIT] } {
  puts "Check: applying [file tail $::env(XBAR_CHECK_EDIT)]"
  source $::env(XBAR_CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# outline
puts "Check: outline and utilization"
if { [target_value aspect] != "" } {
  lassign [target_value aspect] aspect_width aspect_height
  verdict aspect [expr { [$die dx] * $aspect_height == [$die dy] * $aspect_width }] \
    [format "die %.3f x %.3f um, target %s:%s taller than wide" [um [$die dx]] [um [$die dy]] $aspect_width $aspect_height]

  # Starting utilization counts the synthesized cells with every flop at its scan
  # size, and the macros, over the core.
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix] } {
      set master [$synth_db findMaster SDFHx1_$suffix]
    }
    set synth_area [expr { $synth_area + double([$master getWidth]) * [$master getHeight] }]
  }
  set utilization [expr { 100.0 * $synth_area / ([$core dx] * double([$core dy])) }]
  verdict utilization [expr { abs($utilization - [target_value utilization]) <= $utilization_tolerance }] \
    [format "starting %.2f %%, target %s %% within %.1f" $utilization [target_value utilization] $utilization_tolerance]
  verdict setting [expr { $::env(XBAR_UTILIZATION) == [target_value utilization] }] \
    "flow utilization setting $::env(XBAR_UTILIZATION) %"
}

# macros
puts "Check: macros and keep-outs"
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
verdict macro_count [expr { [llength $macros] == [target_value macros 0] }] \
  "[llength $macros] macros, target [target_value macros 0]"
if { [llength $macros] > 0 } {
  set wrong {}
  set facing {}
  foreach inst $macros {
    if { [$inst getOrient] != [target_value macro_orient] } {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
        continue
      }
      set pin [$iterm getBBox]
      if { [target_value macro_pins_face] == "east" && [$pin xMax] != [$box xMax] } {
        lappend facing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict macro_orient [expr { [llength $wrong] == 0 }] \
    "target [target_value macro_orient] [lrange $wrong 0 3]"
  if { [target_value macro_pins_face] != "" } {
    verdict macro_pins [expr { [llength $facing] == 0 }] \
      "signal pins on the [target_value macro_pins_face] edge, [llength $facing] elsewhere [lrange $facing 0 3]"
  }

  # channels between macro columns, or between macro rows
  foreach {key low high axis} {channel xMin xMax columns row_channel yMin yMax rows} {
    if { [target_value $key] == "" } {
      continue
    }
    set spans {}
    foreach inst $macros {
      set box [$inst getBBox]
      dict set spans [$box $low] [$box $high]
    }
    set edges [lsort -integer [dict keys $spans]]
    lassign [target_value $key] narrowest widest
    set gaps {}
    set ok 1
    for { set i 1 } { $i < [llength $edges] } { incr i } {
      set gap [um [expr { [lindex $edges $i] - [dict get $spans [lindex $edges [expr { $i - 1 }]]] }]]
      lappend gaps [format "%.3f" $gap]
      if { $gap < $narrowest || $gap > $widest } {
        set ok 0
      }
    }
    verdict $key $ok "gaps between $axis $gaps um, target $narrowest to $widest"
  }

  # no cell within the keep-out of a macro
  set keepout [expr { round([target_value keepout] * $dbu) }]
  set intruders {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set area [$macro getBBox]
      if { [$box xMin] < [$area xMax] + $keepout && [$area xMin] - $keepout < [$box xMax]
        && [$box yMin] < [$area yMax] + $keepout && [$area yMin] - $keepout < [$box yMax] } {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict keepout [expr { [llength $intruders] == 0 }] \
    "[llength $intruders] cells within [target_value keepout] um of a macro [lrange $intruders 0 3]"
}

# pins
puts "Check: pin sides and layers"
proc pin_side { box } {
  global die
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  foreach {pattern side layers} [target_value pins] {
    if { [string match $pattern $name] } {
      break
    }
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [pin_side $box] != $side || [lsearch -exact $layers $layer] < 0 } {
        lappend misplaced "$name [pin_side $box] $layer"
      }
    }
  }
}

# Port lanes face the rows of partitions that take them, channels between
# those rows included.
set astray {}
foreach {prefix range names} [target_value faces] {
  lassign $range first last
  set bottom ""
  set top ""
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    if { $bottom == "" || [$box yMin] < $bottom } {
      set bottom [$box yMin]
    }
    if { $top == "" || [$box yMax] > $top } {
      set top [$box yMax]
    }
  }
  set pattern [string cat {^} $prefix {_(valid|sop|data)\[([0-9]+)\]$}]
  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName] -> field bit] } {
      continue
    }
    set port [expr { $field == "data" ? $bit / 64 : $bit }]
    if { $port < $first || $port > $last } {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $y < $bottom || $y > $top } {
      lappend astray [$bterm getName]
    }
  }
}
if { [target_value faces] != "" } {
  verdict pin_faces [expr { [llength $astray] == 0 }] \
    "[llength $astray] lane pins beside no partition of theirs [lrange $astray 0 3]"
}
verdict pin_sides [expr { [llength $misplaced] == 0 }] \
  "$signal_pins signal pins, [llength $misplaced] off their side or layer [lrange $misplaced 0 3]"
foreach {name side} [target_value middle_pins] {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if { $side == "west" || $side == "east" } {
    set offset [um [expr { ([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2 }]]
  } else {
    set offset [um [expr { ([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2 }]]
  }
  verdict middle_pin [expr { [pin_side $box] == $side && abs($offset) <= 1.0 }] \
    [format "%s %.3f um from the middle of the %s edge" $name $offset $side]
}

# routing and supply layers
puts "Check: routing layers"
set top_layer [$tech findLayer [target_value top_layer]]
verdict top_layer [expr { $::env(MAX_ROUTING_LAYER) == [target_value top_layer] }] \
  "flow routes to $::env(MAX_ROUTING_LAYER), target [target_value top_layer]"
set above {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        lappend above "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_layers [expr { [llength $above] == 0 }] "[llength $above] signal pins above [target_value top_layer] [lrange $above 0 3]"
# Count a layer once it carries a rail or strap, not just the pads of a via stack.
set strap_length [expr { 2 * $dbu }]
set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && max([$box getDX], [$box getDY]) >= $strap_length } {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set stray {}
foreach layer [dict keys $supply_layers] {
  if { [lsearch -exact [target_value supply_layers] $layer] < 0 } {
    lappend stray $layer
  }
}
verdict supply_layers [expr { [llength $stray] == 0 && [dict size $supply_layers] > 0 }] \
  "grid on [lsort [dict keys $supply_layers]], allowed [target_value supply_layers]"
verdict supply_pins [expr { [dict keys $supply_pin_layers] == [list [target_value supply_pin_layer]] }] \
  "supply pins on [dict keys $supply_pin_layers], target [target_value supply_pin_layer]"

# scan chains
puts "Check: scan chains"
proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Scan inputs and the scan output port reached from a net through buffers.
proc scan_reach { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found $iterm
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [is_buffer $driver] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set in_chain {}
set chain_faults {}
set lengths {}
foreach {clock first last} [target_value chains] {
  for { set port $first } { $port <= $last } { incr port } {
    set input [$block findBTerm "scan_in\[$port\]"]
    set output [$block findBTerm "scan_out\[$port\]"]
    if { $input == "NULL" || $output == "NULL" || [$input getNet] == "NULL" } {
      lappend chain_faults "chain $port has no scan ports"
      continue
    }
    set net [$input getNet]
    set length 0
    set previous ""
    while { 1 } {
      set reached [scan_reach $net]
      if { [llength $reached] != 1 } {
        lappend chain_faults "chain $port splits or stops after [expr { $previous == "" ? "scan_in" : [$previous getName] }] ([llength $reached] branches)"
        break
      }
      set item [lindex $reached 0]
      if { [string match *dbBTerm* $item] } {
        if { $item != $output } {
          lappend chain_faults "chain $port ends on [$item getName]"
        } elseif { $previous != "" && [regexp {(^|\.)stage1_q} [$previous getName]] } {
          lappend chain_faults "chain $port ends on synchronizer stage [$previous getName]"
        }
        break
      }
      set flop [$item getInst]
      if { [dict exists $in_chain [$flop getName]] } {
        lappend chain_faults "chain $port meets [$flop getName] twice"
        break
      }
      dict set in_chain [$flop getName] $port
      if { [clock_port $flop] != $clock } {
        lappend chain_faults "chain $port holds [$flop getName] on '[clock_port $flop]'"
      }
      incr length
      set previous $flop
      set net [[$flop findITerm QN] getNet]
      if { $net == "NULL" } {
        lappend chain_faults "chain $port stops at [$flop getName]"
        break
      }
    }
    lappend lengths $length
    if { $length > [target_value chain_limit] } {
      lappend chain_faults "chain $port has $length flops, limit [target_value chain_limit]"
    }
  }
}
set flops 0
set outside {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr flops
    if { ![dict exists $in_chain [$inst getName]] } {
      lappend outside [$inst getName]
    }
  }
}
verdict chains [expr { [llength $chain_faults] == 0 }] \
  "[llength $lengths] chains of $lengths flops [lrange $chain_faults 0 3]"
verdict chain_cover [expr { [llength $outside] == 0 && $flops > 0 }] \
  "$flops scan flops, [llength $outside] outside every chain [lrange $outside 0 3]"
verdict chain_setting [expr { $::env(XBAR_SCAN_CHAINS) == [join [lmap {c f l} [target_value chains] { string cat $c:$f:$l }]] }] \
  "flow chain setting $::env(XBAR_SCAN_CHAINS)"

# threshold voltage mix
puts "Check: threshold voltage mix"
set vt_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr vt_cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt_cells
  }
}
set slvt_share [expr { $vt_cells > 0 ? 100.0 * $slvt_cells / $vt_cells : 100.0 }]
verdict slvt_share [expr { $vt_cells > 0 && $slvt_share <= $slvt_limit }] \
  [format "%d of %d cells SLVT, %.2f %%, limit %.1f %%" $slvt_cells $vt_cells $slvt_share $slvt_limit]

# spares
puts "Check: spares"
set groups {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr logic
  if { [regexp {^spare_group([0-9]+)_(.*)$} [$inst getName] -> group role] && $role != "tie" } {
    dict lappend groups $group $inst
  }
}
set spares 0
set centers {}
set loose {}
dict for {group members} $groups {
  incr spares [llength $members]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isInputSignal] && $pin != "CLK" && $pin != "SE" && $pin != "SI" } {
        set net [$iterm getNet]
        set tied 0
        if { $net != "NULL" } {
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]] } {
              set tied 1
            }
          }
        }
        if { !$tied } {
          lappend loose "[$inst getName]/$pin"
        }
      }
    }
  }
  lappend centers [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}
set share [expr { $logic > 0 ? 100.0 * $spares / $logic : 0 }]
verdict spare_share [expr { $share >= $spare_share }] \
  [format "%d spares in %d groups, %.2f %% of %d instances, target %.1f %%" \
    $spares [dict size $groups] $share $logic $spare_share]
verdict spare_ties [expr { [llength $loose] == 0 && $spares > 0 }] "[llength $loose] spare inputs not tied [lrange $loose 0 3]"
# Points inside a hardened partition are left to the partition's own spares.
set skipped {}
if { [target_value spares_outside_macros 0] } {
  foreach inst $macros {
    lappend skipped [$inst getBBox]
  }
}
set farthest 0.0
for { set x [$core xMin] } { $x <= [$core xMax] } { incr x [expr { 2 * $dbu }] } {
  for { set y [$core yMin] } { $y <= [$core yMax] } { incr y [expr { 2 * $dbu }] } {
    set inside 0
    foreach box $skipped {
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        set inside 1
      }
    }
    if { $inside } {
      continue
    }
    set nearest ""
    foreach center $centers {
      lassign $center cx cy
      set distance [expr { hypot($x - $cx, $y - $cy) }]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest != "" && $nearest > $farthest } {
      set farthest $nearest
    }
  }
}
verdict spare_reach [expr { [llength $centers] > 0 && [um $farthest] <= $spare_reach }] \
  [format "farthest core point %.1f um from a group, target %.1f" [um $farthest] $spare_reach]
verdict spare_pitch [expr { $::env(XBAR_SPARE_PITCH) <= $spare_pitch_limit }] \
  "flow grid pitch $::env(XBAR_SPARE_PITCH) um, limit $spare_pitch_limit"
set record $::env(RESULTS_DIR)/spares.tsv
set recorded 0
if { [file exists $record] } {
  set handle [open $record]
  set recorded [expr { [llength [split [string trim [read $handle]] "\n"]] - 1 - [dict size $groups] }]
  close $handle
}
verdict spare_record [expr { $recorded == $spares }] "$recorded gates and flops in spares.tsv, $spares placed"

close $report
if { $faults > 0 } {
  utl::error FLW 761 "$faults floorplan or scan targets missed in $level."
}
puts "Check: every floorplan and scan target met in $level"
