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
set stage_delay 21.0
for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -placement
  set arrivals {}
  foreach node $::slice_trunk_nodes {
    lassign $node name node_y tap_net branch_nets node_net
    set inst [$block findInst $name]
    set partition [mean_clock_arrival [get_pins -filter "direction == input" $name/*]]
    if { $partition == "" } {
      utl::error FLW 772 "No timed input of $name on core_clk."
    }
    # The capture arrivals carry the early derate, and the view's insertion
    # takes it too, so that both sides compare at the same derate.
    set partition [expr { $partition + 0.95 * [view_insertion [[$inst getMaster] getName]] }]
    set tops {}
    foreach branch_net $branch_nets {
      # Spare flops have only their scan input timed, so it counts too.
      set pins {}
      foreach register [branch_registers [$block findNet $branch_net]] {
        lappend pins {*}[get_pins -quiet $register/D] {*}[get_pins -quiet $register/SI]
      }
      lappend tops [mean_clock_arrival $pins]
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
  # The delay that a node's tap and branches all need goes in front of its
  # node buffer, so that a partition and the top's registers beside it share
  # it, and the timer removes its variation from the paths between them.
  set added 0
  foreach arrival $arrivals node $::slice_trunk_nodes {
    lassign $arrival name partition tops
    lassign $node name node_y tap_net branch_nets node_net
    set tap [expr { round(($target - $partition) / $stage_delay) }]
    set branches {}
    set timed {}
    foreach top $tops {
      if { $top == "" } {
        lappend branches ""
      } else {
        lappend branches [expr { round(($target - $top) / $stage_delay) }]
        lappend timed $top
      }
    }
    set shared [tcl::mathfunc::min $tap {*}[lsearch -all -inline -not -exact $branches ""]]
    set shared [expr { max(0, $shared) }]
    if { $shared > 0 } {
      pad_buffer [[[$block findNet $node_net] getFirstOutput] getInst] $shared
    }
    if { $tap - $shared > 0 } {
      pad_buffer [[[$block findNet $tap_net] getFirstOutput] getInst] [expr { $tap - $shared }]
    }
    set padded 0
    foreach branch $branches branch_net $branch_nets {
      if { $branch != "" && $branch - $shared > 0 } {
        pad_buffer [[[$block findNet $branch_net] getFirstOutput] getInst] [expr { $branch - $shared }]
        incr padded [expr { $branch - $shared }]
      }
    }
    incr added [expr { max(0, $tap) + $padded }]
    set span [expr { [llength $timed] > 0 ? [format "%.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed]] : "none" }]
    puts [format "Clock tree: round %d, %s at %.1f ps with its insertion, target %.1f, %d shared pads, %d tap pads, %d branches at %s, %d branch pads" \
      $round $name $partition $target $shared [expr { $tap - $shared }] [llength $branch_nets] $span $padded]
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
