# Hold repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/corner_reports.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

# Extract the routed wires. Extraction drops the router's patch wires from
# the database, so this session only chooses the repairs, and the next one
# makes them on the database as routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/hold_eco.spef
write_spef $spef
foreach name [sta::scenes] {
  read_spef -corner $name $spef
}

# Read the constraints again, so that the port budgets count from the mean
# clock arrival of the routed tree, as sign-off does. The copy written at the
# clock tree step keeps the reference register chosen there, against which
# the quadrant read +6.3 ps of hold where sign-off read -7.1 ps. The
# parasitics are read once more after them, because a load that the
# constraints set is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
foreach name [sta::scenes] {
  read_spef -corner $name $spef
}
report_corners hold_eco_before

# Put a delay cell in front of the data pin of every endpoint under the hold
# margin at either corner, and a slower one where a pass leaves it short,
# while the endpoint keeps the setup margin. Slack limits are in ps.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
set repairs {}
for { set pass 1 } { $pass <= [llength $delay_cells] } { incr pass } {
  # Collect the pins first, because a timing path does not survive a change
  # of the netlist.
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack] {
    set pin [$path_end pin]
    if { [get_property $pin direction] != "input" || [string match */CLK [get_full_name $pin]] } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup eq "INF" || $setup >= 2 * $setup_margin } {
      lappend pins [get_full_name $pin]
    }
  }
  set count 0
  foreach pin [lsort -unique $pins] {
    if { [dict exists $repairs $pin] } {
      set level [expr { [lsearch $delay_cells [lindex [dict get $repairs $pin] 1]] + 1 }]
      if { $level >= [llength $delay_cells] } {
        continue
      }
      set cell [lindex $delay_cells $level]
      set name [lindex [dict get $repairs $pin] 0]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    } else {
      set cell [lindex $delay_cells 0]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_eco
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      set name [get_full_name [get_cells -of_objects $driver]]
    }
    dict set repairs $pin [list $name $cell]
    incr count
  }
  puts [format "Hold ECO: pass %d, %d endpoints given or moved to a slower delay cell" $pass $count]
  if { $count == 0 } {
    break
  }
}
report_corners hold_eco

# record the repairs beside the database
set record [open $::env(RESULTS_DIR)/hold_eco.tsv w]
puts $record "pin\tcell"
dict for {pin repair} $repairs {
  puts $record "$pin\t[lindex $repair 1]"
}
close $record
puts "Hold ECO: [dict size $repairs] delay cells chosen"
