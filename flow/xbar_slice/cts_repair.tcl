# Slice trunk balancing, then the common repair

# time the built tree
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
set block [ord::get_db_block]

# Insertion delay of a partition from its slow view, the mean of the earliest
# and latest clock tree paths, in ps.
proc view_insertion { master } {
  foreach file $::env(SLOW_LIB_FILES) {
    if { [file tail $file] != "${master}_slow.lib" } {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"core_clk\")" $text]
    if { $start < 0 } {
      utl::error FLW 773 "No core_clk pin in the view of $master."
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if { ![regexp -start $start $pattern $text -> value] } {
        utl::error FLW 770 "No $type in the view of $master."
      }
      lappend values $value
    }
    return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
  }
  utl::error FLW 771 "No slow view of $master."
}

# Mean clock arrival in ps at the capture side of the given endpoints.
proc mean_clock_arrival { pins } {
  set sum 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -scenes slow] {
    if { [get_name [$path_end target_clk]] != "core_clk" } {
      continue
    }
    set sum [expr { $sum + [sta::time_sta_ui [$path_end target_clk_delay]] }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}

# Registers below a branch net, through buffers, inverters and clock gates.
proc branch_registers { net } {
  set registers {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDF* $master] || [string match DFF* $master] } {
        lappend registers [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Put a chain of count clock buffers in front of the input of inst, with the
# trunk's own buffer procedure from the step before the tree.
proc pad_buffer { inst count } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  lassign [$inst getLocation] x y
  set net [$input getNet]
  for { set index 0 } { $index < $count } { incr index } {
    set net [trunk_buffer [$inst getName]_pad[incr ::slice_pad_count] $x $y $net]
  }
  $input connect $net
}

# Pad every tap and branch so that each partition's registers, behind its
# pin and view insertion, and the top's registers are clocked together. The
# second round corrects what the estimate of a buffer's delay missed.
set ::slice_pad_count 0
set stage_delay 20.0
for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -placement
  set arrivals {}
  foreach node $::slice_trunk_nodes {
    lassign $node name node_y tap_net branch_nets
    set inst [$block findInst $name]
    set partition [mean_clock_arrival [get_pins -filter "direction == input" $name/*]]
    if { $partition == "" } {
      utl::error FLW 772 "No timed input of $name on core_clk."
    }
    set partition [expr { $partition + [view_insertion [[$inst getMaster] getName]] }]
    set tops {}
    foreach branch_net $branch_nets {
      set registers {}
      foreach register [branch_registers [$block findNet $branch_net]] {
        lappend registers {*}[get_pins -quiet $register/D]
      }
      lappend tops [mean_clock_arrival $registers]
    }
    lappend arrivals [list $name $partition $tops]
  }
  set target 0.0
  foreach arrival $arrivals {
    lassign $arrival name partition tops
    set target [expr { max($target, $partition) }]
    foreach top $tops {
      set target [expr { max($target, $top == "" ? 0.0 : $top) }]
    }
  }
  set added 0
  foreach arrival $arrivals node $::slice_trunk_nodes {
    lassign $arrival name partition tops
    lassign $node name node_y tap_net branch_nets
    set tap [expr { int(($target - $partition) / $stage_delay) }]
    if { $tap > 0 } {
      pad_buffer [[[$block findNet $tap_net] getFirstOutput] getInst] $tap
    }
    set report [format "Clock tree: round %d, %s at %.1f ps with its insertion, target %.1f, %d pads" \
      $round $name $partition $target $tap]
    incr added $tap
    foreach top $tops branch_net $branch_nets {
      set side [expr { [string match clkbranch_east_* $branch_net] ? "east" : "west" }]
      set branch [expr { $top == "" ? 0 : int(($target - $top) / $stage_delay) }]
      append report [format ", %s branch at %s ps, %d pads" $side \
        [expr { $top == "" ? "none" : [format %.1f $top] }] $branch]
      if { $branch > 0 } {
        pad_buffer [[[$block findNet $branch_net] getFirstOutput] getInst] $branch
      }
      incr added $branch
    }
    puts $report
  }
  if { $added == 0 } {
    break
  }
}

# The nets across the partitions, held since placement, are released for
# hold repair, which buffers at the load in its channel. Setup waits for
# global routing, because the placement estimate prices these nets at the
# mean layer, and setup repair on them stopped with ODB-0372 while they were
# held and put their buffers in the strips once they were not. Every held net
# is released, not only those that cross a partition now: legalisation moves
# cells, and a net held at placement that no longer crossed stopped the
# setup repair at global routing with ODB-0372.
set released 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr released
  }
}
puts "Crossing nets: $released released for hold repair"
rename repair_timing_helper repair_timing_both
proc repair_timing_helper { args } {
  repair_timing_both -hold {*}$args
}

source $::env(PROJECT_ROOT)/flow/common/cts_repair.tcl
