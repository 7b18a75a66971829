# Clock tree completion and timing repair

source $::env(PROJECT_ROOT)/flow/common/corner_reports.tcl

# Port of the clock tree that reaches a net through buffers alone, or nothing
# when the net lies behind a clock gate or any other cell.
proc clock_tree_port { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if { $cell == "" || ![$cell is_buffer] } {
      return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

# collect leaf nets of the free register tree by their driver's position
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" || [dict exists $leaves [$net getName]] } {
    continue
  }
  set port [clock_tree_port $net]
  if { $port == "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      dict set leaves [$net getName] [list $net $port $x $y]
    }
  }
}

# Give each SRAM a clock buffer of its own beside the nearest leaf buffer of
# its clock's register tree, so that it is clocked with the registers around
# it. The SRAM clock pins carry 25 fF each, too much to add to a leaf.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set sram_buffers {}
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm port
  dict lappend sram_pins [list [[$iterm getInst] getName] $port] $iterm
}
# Find the core grid's M5 supply straps beside the SRAMs. The SRAM grid's own
# straps over each SRAM and its halo have no rail vias, so they are left out.
set sram_boxes {}
foreach key [dict keys $sram_pins] {
  lappend sram_boxes [[$block findInst [lindex $key 0]] getBBox]
}
set halo [expr { round(0.6 * [$block getDbUnitsPerMicron]) }]
set core_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] || [[$box getTechLayer] getName] != "M5" || [$box getDY] < [$box getDX] } {
      continue
    }
    set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set over_sram 0
    foreach sram $sram_boxes {
      if { $center > [$sram xMin] - $halo && $center < [$sram xMax] + $halo } {
        set over_sram 1
      }
    }
    if { !$over_sram } {
      lappend core_straps [list $center [$box yMin] [$box yMax]]
    }
  }
}

dict for {key iterms} $sram_pins {
  lassign $key name port
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance ""
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net leaf_port leaf_x leaf_y
    if { $leaf_port != $port } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 741 "No leaf of the $port tree for $name."
  }

  # drive the SRAM pins from a buffer on the net that drives the leaf buffer
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set parent [$iterm getNet]
    }
  }
  set index [dict size $sram_buffers]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $parent
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  # Put the buffer under the nearest core VDD strap, because its rail
  # current draws the worst static drop at a row end beside the SRAM.
  set strap_x $x
  set strap_distance ""
  foreach strap $core_straps {
    lassign $strap center y_min y_max
    if { $y < $y_min || $y > $y_max } {
      continue
    }
    if { $strap_distance == "" || abs($center - $x) < $strap_distance } {
      set strap_x $center
      set strap_distance [expr { abs($center - $x) }]
    }
  }
  set buffer_x [expr { $strap_x - [$buffer_master getWidth] / 2 }]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $name $buffer
}
detailed_placement
puts "Clock tree: [dict size $sram_buffers] SRAM clock buffers on the register tree"

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
estimate_parasitics -placement
report_corners cts_tree

# Repair setup and hold at both corners. The delay cells are freed here,
# because the SRAM inputs need about 50 ps of hold at every corner, which
# would otherwise take several plain buffers a pin.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
report_corners cts
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt
