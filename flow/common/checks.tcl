# Flow checks

# Read the constraints again and stop on any object or exception that matches nothing.
proc check_constraints { } {
  tee -quiet -variable messages [list read_sdc $::env(XBAR_SDC)]
  set misses {}
  foreach line [split $messages "\n"] {
    if { [regexp {not found|no valid objects|matches no|empty collection} $line] } {
      lappend misses $line
    }
  }
  if { [llength $misses] > 0 } {
    puts [join $misses "\n"]
    utl::error FLW 711 "[llength $misses] constraints in [file tail $::env(XBAR_SDC)] match nothing."
  }
  puts "Check: every constraint in [file tail $::env(XBAR_SDC)] matches its objects"
}

proc check_unconstrained_endpoints { } {
  tee -quiet -variable messages { check_setup -verbose -unconstrained_endpoints }
  if { [regexp {There are ([0-9]+) unconstrained endpoints} $messages -> count] } {
    puts [join [lrange [split $messages "\n"] 0 20] "\n"]
    utl::error FLW 712 "$count unconstrained endpoints."
  }
  puts "Check: no unconstrained endpoint"
}

# Every macro must be fixed inside the core, overlap no other macro and have an
# allowed orientation.
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set allowed [env_var_or_empty XBAR_MACRO_ORIENT]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { $allowed != "" && [lsearch -exact $allowed [$inst getOrient]] < 0 } {
      lappend faults "$name has orientation [$inst getOrient], allowed $allowed"
    }
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    set box [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set other [[lindex $macros $j] getBBox]
      if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if { [llength $faults] > 0 } {
    puts [join $faults "\n"]
    utl::error FLW 713 "[llength $faults] macro placement faults."
  }
  puts "Check: [llength $macros] macros fixed, inside the core, without overlap"
}

# Every supply pin must sit on a supply net of its kind, and each supply net must
# form one grid.
proc check_supplies { args } {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if { $kind != "POWER" && $kind != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif { [$net getSigType] != $kind } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if { [llength $faults] > 0 } {
    puts [join [lrange $faults 0 20] "\n"]
    utl::error FLW 714 "[llength $faults] supply pins are not on their supply net."
  }
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      check_power_grid -net [$net getName] {*}$args
    }
  }
  puts "Check: every supply pin is on its net and every supply net passes check_power_grid"
}
