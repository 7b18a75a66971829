# Flat timing of the slice

set build $::env(XBAR_BUILD)
set reports $::env(XBAR_FLAT_REPORTS)
set top $::env(XBAR_FLAT_TOP)
set sdc $::env(XBAR_FLAT_SDC)
file mkdir $reports

# Limits of the specification (section Clocking), in ps at SS. A single
# level is held to the level's skew, the slice to the flat one.
set skew_limit [expr { [llength $::env(XBAR_FLAT_PARTITIONS)] > 0 ? 100.0 : 80.0 }]
set insertion_limit 400.0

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
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      incr missing
      puts "Flat timing: no parasitics on the loaded net of $name"
    }
  }
  puts "Flat timing: $count drivers without parasitics, $missing of them loaded, $partial partly annotated"
  if { $missing + $partial > 0 } {
    fail "[expr { $missing + $partial }] loaded drivers without full parasitics"
  }
}

# Report slack at each corner.
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "Flat timing: %-4s worst setup %8.1f ps, worst hold %8.1f ps" $corner $setup $hold]
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded \
    > $reports/flat_${corner}_setup.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
    > $reports/flat_${corner}_hold.rpt
  if { $corner == "slow" && $setup < 0 } {
    fail "setup at $corner: $setup ps"
  }
  if { $hold < 0 } {
    fail "hold at $corner: $hold ps"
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
