# Hold repairs made on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

# read the repairs that the step before chose
set record [open $::env(RESULTS_DIR)/hold_eco.tsv]
gets $record
set repairs {}
while { [gets $record line] >= 0 } {
  lappend repairs [split $line "\t"]
}
close $record
if { [llength $repairs] == 0 } {
  puts "Hold ECO: nothing to repair, 6_1_fill.odb kept as routed"
  exit
}

# The fillers make room, the nets that lose a data pin lose their wires, and
# global and detailed routing redo only those nets. Every routed cell is
# locked while the new ones are legalized, because a cell that moves leaves
# its wires behind: the first trial without the lock left 2,275 violations
# after the router's first pass.
source $::env(PROJECT_ROOT)/flow/common/global_route_prepare.tcl
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set index 0
foreach repair $repairs {
  lassign $repair pin cell
  set iterm [sta::sta_to_db_pin [get_pins -quiet $pin]]
  if { $iterm == "NULL" || $iterm == "" } {
    utl::error FLW 776 "Hold repair pin $pin is not in the routed database."
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location -buffer_name hold_eco
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr index
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
puts "Hold ECO: $index delay cells placed and routed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
