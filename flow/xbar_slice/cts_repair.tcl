# Slice trunk balancing, then the common repair

# time the built tree
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
set block [ord::get_db_block]

# Insertion delay of a partition from its view of a corner, the mean of the
# earliest and latest clock tree paths, in ps.
proc view_insertion { master corner } {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if { [file tail $file] != "${master}_$corner.lib" } {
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
  utl::error FLW 771 "No $corner view of $master."
}

# Mean clock arrival in ps at the capture side of the given endpoints.
proc mean_clock_arrival { pins corner } {
  set sum 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -scenes $corner] {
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

# Report each node's partition, behind its tap and view insertion, beside
# the mean arrival of the top's registers on its bands, at both corners. The
# distribution is balanced by its structure, so nothing is padded here.
estimate_parasitics -placement
foreach corner {slow fast} {
  set spread {}
  foreach node $::slice_trunk_nodes {
    lassign $node name node_y tap_net branch_nets node_net
    set inst [$block findInst $name]
    set partition ""
    if { $inst != "NULL" } {
      set partition [mean_clock_arrival [get_pins -filter "direction == input" $name/*] $corner]
      if { $partition == "" } {
        utl::error FLW 772 "No timed input of $name on core_clk."
      }
      # The capture arrivals carry the early derate, and the view's insertion
      # takes it too, so that both sides compare at the same derate.
      set partition [expr { $partition + 0.95 * [view_insertion [[$inst getMaster] getName] $corner] }]
      lappend spread $partition
    }
    set tops {}
    foreach branch_net $branch_nets {
      # Spare flops have only their scan input timed, so it counts too.
      set pins {}
      foreach register [branch_registers [$block findNet $branch_net]] {
        lappend pins {*}[get_pins -quiet $register/D] {*}[get_pins -quiet $register/SI]
      }
      set top [mean_clock_arrival $pins $corner]
      if { $top != "" } {
        lappend tops $top
        lappend spread $top
      }
    }
    set span [expr { [llength $tops] > 0 ? [format "%.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$tops] [tcl::mathfunc::max {*}$tops]] : "none" }]
    set own [expr { $partition == "" ? "no partition" : [format "partition at %.1f ps with its insertion" $partition] }]
    puts [format "Clock tree: %s, %s node, %s, %d branches at %s" $corner $name $own [llength $tops] $span]
  }
  puts [format "Clock tree: %s, partitions and bands within %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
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
