# Flat timing of the slice

set build $::env(XBAR_BUILD)
set reports $::env(XBAR_FLAT_REPORTS)
set top $::env(XBAR_FLAT_TOP)
set sdc $::env(XBAR_FLAT_SDC)
file mkdir $reports

# Limits of the specification (section Clocking), in ps at SS. A single
# level is held to the level's skew, the slice to the flat one.
set skew_limit [expr { [llength $::env(XBAR_FLAT_PARTITIONS)] > 0 ? 100.0 : 80.0 }]
set insertion_limit [expr { [llength $::env(XBAR_FLAT_PARTITIONS)] > 0 ? 800.0 : 400.0 }]

set failures {}

# Run a report into a file of the report folder, and return its text.
proc report_text { name command } {
  global reports
  sta::redirect_file_begin $reports/$name
  uplevel 1 $command
  sta::redirect_file_end
  set channel [open $reports/$name]
  set text [read $channel]
  close $channel
  return $text
}

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Read each corner's libraries. The partitions come in as netlists, so only
# the standard cells and the staging SRAM are read.
define_corners slow fast
foreach corner {slow fast} files [list $::env(WC_NLDM_LIB_FILES) $::env(BC_NLDM_LIB_FILES)] {
  foreach file [concat $files $::env(XBAR_FLAT_MACRO_LIBS)] {
    read_liberty -corner $corner $file
  }
}
puts "Flat timing: libraries read for corners slow and fast"

# Read every level's routed netlist, the top last.
set levels [concat $::env(XBAR_FLAT_PARTITIONS) $top]
foreach level $levels {
  set netlist $build/$level/results/6_final.v
  if { ![file exists $netlist] } {
    fail "no routed netlist for $level ($netlist)"
    continue
  }
  read_verilog $netlist
}
if { [llength $failures] > 0 } {
  exit 1
}
link_design $top
puts "Flat timing: linked $top with [llength [get_cells -hierarchical *]] cells"

# Annotate each partition instance with its own level's parasitics. Each
# read with -corner replaces that corner's parasitics, so a hierarchy kept
# only the last file read. One set of RC rules serves both corners, so every
# file is read once for all of them.
set instances 0
read_spef $build/$top/results/6_final.spef
foreach level $::env(XBAR_FLAT_PARTITIONS) {
  foreach cell [get_cells -filter "ref_name == $level" *] {
    read_spef -path [get_full_name $cell] $build/$level/results/6_final.spef
    incr instances
  }
}
puts "Flat timing: parasitics of the top and of $instances partition instances"

# Apply the top's functional constraints with the clock tree in place.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Partition exceptions
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set unmapped_commands {set_clock_groups set_disable_timing set_data_check create_generated_clock}

# Read a partition's constraints as whole commands, without comments.
proc sdc_commands { file } {
  set channel [open $file]
  set commands {}
  set command ""
  foreach line [split [read $channel] \n] {
    if { $command == "" && [regexp {^\s*(#|$)} $line] } {
      continue
    }
    append command $line \n
    if { [info complete $command] } {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $channel
  return $commands
}

# Record the object queries of a partition command as kind and pattern.
proc object_patterns { kind args } {
  if { [llength $args] != 1 || [string match -* [lindex $args 0]] } {
    error "query of $kind objects with options: $args"
  }
  set objects {}
  foreach pattern [lindex $args 0] {
    lappend objects [list $kind $pattern]
  }
  return $objects
}

proc record_command { name args } {
  global recorded
  lappend recorded [list $name $args]
}

# Run one partition command in a safe interpreter that only records it.
proc record_sdc_command { text names } {
  global recorded
  set recorded {}
  set interpreter [interp create -safe]
  foreach getter {get_clocks get_ports get_pins get_cells get_nets} kind {clock port pin cell net} {
    interp alias $interpreter $getter {} object_patterns $kind
  }
  foreach name $names {
    interp alias $interpreter $name {} record_command $name
  }
  set status [catch { interp eval $interpreter $text } message]
  interp delete $interpreter
  if { $status != 0 } {
    error $message
  }
  return [lindex $recorded 0]
}

proc object_name { object } {
  if { [catch { get_full_name $object } name] } {
    set name [get_name $object]
  }
  return $name
}

# Find the top's clocks that arrive at a partition instance's clock pin.
proc instance_clocks { pin } {
  set sources {}
  foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
    lappend sources [get_full_name $start]
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] in $sources } {
        lappend clocks $clock
        break
      }
    }
  }
  return $clocks
}

# Turn partition objects into the instance's objects in the slice. Ports
# become the instance's pins, clocks the top's clocks at those pins.
proc instance_objects { instance objects clock_map } {
  set mapped [dict create clock {} pin {} cell {} net {} port {}]
  foreach object $objects {
    lassign $object kind pattern
    switch $kind {
      clock {
        set found {}
        dict for {name clocks} $clock_map {
          if { [string match $pattern $name] } {
            lappend found {*}$clocks
          }
        }
      }
      pin - port { set found [get_pins -quiet $instance/$pattern] }
      cell { set found [get_cells -quiet $instance/$pattern] }
      net { set found [get_nets -quiet $instance/$pattern] }
    }
    if { [llength $found] == 0 } {
      error "$kind $pattern matches nothing in $instance"
    }
    dict lappend mapped $kind {*}$found
  }
  return $mapped
}

# Build the slice's command for one partition exception on one instance.
proc instance_exception { instance clock_map name arguments } {
  set options {}
  set thrus {}
  set from_key ""
  set to_key ""
  set local 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -from - -rise_from - -fall_from {
        set from_key $argument
        set from [instance_objects $instance [lindex $arguments [incr index]] $clock_map]
      }
      -to - -rise_to - -fall_to {
        set to_key $argument
        set to [instance_objects $instance [lindex $arguments [incr index]] $clock_map]
      }
      -through - -rise_through - -fall_through {
        set objects [instance_objects $instance [lindex $arguments [incr index]] $clock_map]
        if { [llength [dict get $objects clock]] > 0 } {
          error "$name passes through a clock"
        }
        lappend thrus $argument [concat {*}[dict values $objects]]
        set local 1
      }
      -setup - -hold - -rise - -fall - -start - -end - -ignore_clock_latency - -reset_path {
        lappend options $argument
      }
      default {
        if { [string match -* $argument] } {
          error "$name option $argument is not mapped"
        }
        lappend options $argument
      }
    }
  }

  # A partition port at either end becomes a pass through the instance pin.
  set through_key [dict create -from -through -rise_from -rise_through -fall_from -fall_through \
    -to -through -rise_to -rise_through -fall_to -fall_through]
  set command [concat [list $name] $options]
  foreach end {from to} {
    set key [set ${end}_key]
    if { $key == "" } {
      continue
    }
    set objects [set $end]
    set ports [dict get $objects port]
    set others [concat [dict get $objects clock] [dict get $objects pin] [dict get $objects cell]]
    if { [llength $ports] > 0 && [llength $others] > 0 } {
      error "$name mixes ports with other objects at $key"
    }
    if { [llength [dict get $objects net]] > 0 } {
      error "$name has nets at $key"
    }
    if { [llength $ports] > 0 } {
      set pass [list [dict get $through_key $key] $ports]
      if { $end == "from" } {
        set thrus [concat $pass $thrus]
      } else {
        set thrus [concat $thrus $pass]
      }
      set local 1
    } else {
      lappend command $key $others
      if { [llength [dict get $objects pin]] + [llength [dict get $objects cell]] > 0 } {
        set local 1
      }
    }
  }

  # Hold an exception between clocks alone to the paths that touch one of
  # the instance's cells, because the top's own crossings keep their checks.
  if { !$local } {
    lappend thrus -through [get_cells $instance/*]
  }
  return [concat $command $thrus]
}

# Apply every partition's exceptions to each of its instances.
set partition_sdcs {}
if { [info exists ::env(XBAR_FLAT_PARTITION_SDCS)] } {
  set partition_sdcs $::env(XBAR_FLAT_PARTITION_SDCS)
}
if { [llength $partition_sdcs] != [llength $::env(XBAR_FLAT_PARTITIONS)] } {
  fail "[llength $partition_sdcs] partition constraint files for [llength $::env(XBAR_FLAT_PARTITIONS)] partitions"
  set partition_sdcs {}
}
set exception_report [open $reports/flat_exceptions.rpt w]
foreach level $::env(XBAR_FLAT_PARTITIONS) partition_sdc $partition_sdcs {
  if { ![file readable $partition_sdc] } {
    fail "$level: no constraints $partition_sdc"
    continue
  }
  set clock_sources [dict create]
  set exceptions {}
  foreach text [sdc_commands $partition_sdc] {
    set name [lindex [regexp -inline {^\S+} $text] 0]
    if { $name in $unmapped_commands } {
      fail "$level: $name is not applied to the slice: $text"
    } elseif { $name == "create_clock" } {
      lassign [record_sdc_command $text create_clock] name arguments
      set sources [lindex $arguments end]
      set clock [lindex $sources 0 1]
      set index [lsearch -exact $arguments -name]
      if { $index >= 0 } {
        set clock [lindex $arguments $index+1]
      }
      dict set clock_sources $clock $sources
    } elseif { $name in $exception_commands } {
      lappend exceptions $text
    }
  }

  # Count the commands again in the raw text, so that an exception inside a
  # block or loop fails instead of being left out.
  set channel [open $partition_sdc]
  set written 0
  foreach line [split [read $channel] \n] {
    if { ![regexp {^\s*#} $line] } {
      incr written [regexp -all "\\m([join $exception_commands |])\\M" $line]
    }
  }
  close $channel
  if { $written != [llength $exceptions] } {
    fail "$level: [llength $exceptions] of $written exception commands read from $partition_sdc"
  }

  set cells [get_cells -quiet -filter "ref_name == $level" *]
  if { [llength $cells] == 0 } {
    fail "$level: no instance in $top"
  }
  foreach cell $cells {
    set instance [get_full_name $cell]
    set clock_map [dict create]
    dict for {clock sources} $clock_sources {
      set clocks {}
      foreach source $sources {
        lassign $source kind pattern
        set pin [get_pins -quiet $instance/$pattern]
        if { $kind != "port" || $pin == "" } {
          fail "$instance: clock $clock has no port $pattern"
          continue
        }
        lappend clocks {*}[instance_clocks $pin]
      }
      if { [llength $clocks] == 0 } {
        fail "$instance: no clock of the slice reaches clock $clock"
      }
      dict set clock_map $clock [lsort -unique $clocks]
    }
    set applied 0
    foreach text $exceptions {
      if { [catch {
        lassign [record_sdc_command $text $exception_commands] name arguments
        set command [instance_exception $instance $clock_map $name $arguments]
        {*}$command
      } message] } {
        fail "$instance: exception not applied ($message): $text"
        continue
      }
      incr applied
      puts $exception_report "$instance: $text"
      set words [lindex $command 0]
      for {set index 1} {$index < [llength $command]} {incr index} {
        set word [lindex $command $index]
        lappend words $word
        if { [regexp {^-(rise_|fall_)?(from|to|through)$} $word] } {
          set objects [lindex $command [incr index]]
          if { [llength $objects] > 4 } {
            lappend words "([llength $objects] objects)"
          } else {
            lappend words "{[lmap object $objects { object_name $object }]}"
          }
        }
      }
      puts $exception_report "  [join $words]"
    }
    puts "Flat timing: $instance: $applied of [llength $exceptions] exceptions of $level applied"
  }
}
close $exception_report

# Check that every driver with a load is annotated, because a missing SPEF
# would read as ideal wires and pass. Tree dummy loads and spare gates drive
# nothing and have no wire.
set annotation [report_text flat_annotation.rpt { report_parasitic_annotation -report_unannotated }]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> count]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "no parasitic annotation summary"
} else {
  set missing 0
  # Pin names hold dots, so take the list between the two summary lines.
  regexp {unannotated drivers\.(.*)Found \d+ partially} $annotation -> section
  foreach name [regexp -all -inline {\S+} $section] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if { $pin == "" } {
      fail "unannotated driver $name not found"
      continue
    }

    # An unconnected output reads as the net NULL.
    set net [$pin net]
    if { $net != "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      incr missing
      puts "Flat timing: no parasitics on the loaded net of $name"
    }
  }
  puts "Flat timing: $count drivers without parasitics, $missing of them loaded, $partial partly annotated"
  if { $missing + $partial > 0 } {
    fail "[expr { $missing + $partial }] loaded drivers without full parasitics"
  }
}

# Report slack at each corner, with the ten worst hold endpoints of any
# clock.
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "Flat timing: %-4s worst setup %8.1f ps, worst hold %8.1f ps" $corner $setup $hold]
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded \
    > $reports/flat_${corner}_setup.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
    > $reports/flat_${corner}_hold.rpt

  set worst {}
  foreach path_delay {max min} {
    set ends [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 10 -sort_by_slack]
    set rank 0
    foreach end [lrange $ends 0 9] {
      set path [$end path]
      set start [get_full_name [[$path start_path] pin]]
      set endpoint [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if { $rank == 0 } {
        dict set worst $path_delay $endpoint
      }
      if { $path_delay == "min" } {
        puts [format "Flat timing: %-4s hold %2d %8.1f ps  %s -> %s" $corner [incr rank] $slack $start $endpoint]
      }
    }
  }
  if { $corner == "slow" && $setup < 0 } {
    fail [format "setup at %s: %.1f ps at %s" $corner $setup [dict get $worst max]]
  }
  if { $hold < 0 } {
    fail [format "hold at %s: %.1f ps at %s" $corner $hold [dict get $worst min]]
  }
}

# Report the insertion delay and skew of every register clock from the
# rising edge, which every register uses.
foreach corner {slow fast} {
  set text [report_text flat_${corner}_clocks.rpt { report_clock_latency -scenes $corner -digits 1 }]
  foreach clock {core_clk ring_clk} {
    set found ""
    set state 0
    foreach line [split $text \n] {
      if { $state == 0 && [string trim $line] == "Clock $clock" } {
        set state 1
      } elseif { $state == 1 && [string trim $line] == "rise -> rise" } {
        set state 2
      } elseif { $state == 2 && [regexp {^\s*([\d.]+)\s+([\d.]+) latency$} $line -> early late] } {
        set state 3
      } elseif { $state == 3 && [regexp {^\s*([\d.]+) skew$} $line -> skew] } {
        set found [list $early $late $skew]
        break
      }
    }
    if { $found == "" } {
      fail "no latency of $clock at $corner"
      continue
    }
    lassign $found early late skew
    puts [format "Flat timing: %-4s %-8s insertion %6.1f to %6.1f ps, skew %6.1f ps" $corner $clock $early $late $skew]
    if { $corner == "slow" && $late > $insertion_limit } {
      fail "$clock insertion at $corner: $late ps over $insertion_limit"
    }
    if { $skew > $skew_limit } {
      fail "$clock skew at $corner: $skew ps over $skew_limit"
    }
  }
}

if { [llength $failures] > 0 } {
  puts "Flat timing: [llength $failures] failures"
  exit 1
}
puts "Flat timing: pass"
