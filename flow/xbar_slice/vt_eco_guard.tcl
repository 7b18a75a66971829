# Hold swap limits

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
set block [ord::get_db_block]

# apply the recorded swaps
set record [open $::env(RESULTS_DIR)/vt_eco.tsv]
gets $record
set swaps {}
while { [gets $record line] >= 0 } {
  lassign [split $line "\t"] name from to
  dict set swaps $name [list $from $to]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
}
close $record

# time them on the routed parasitics
set ::clock_tree_built 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
foreach name [sta::scenes] {
  read_spef -corner $name $::env(OBJECTS_DIR)/vt_eco.spef
}

# The hold buffer has a quarter of BUFx2's drive and a 23.04 fF limit. On
# the slice's port buffers, which drive up to 180 um to the lane registers,
# it broke both limits (input140, 608 ps and 32 fF in route-15). Where it
# breaks either, the buffer takes its RVT twin instead.
set slew_limit 320.0
set hold_cell HB2xp67_ASAP7_75t_L
set cap_limit 23.04e-15
set replaced 0
dict for {name change} $swaps {
  lassign $change from to
  if { $to != $hold_cell } {
    continue
  }
  set output [get_pins $name/Y]
  set net [get_nets -of_objects $output]
  set worst [get_property $output slew_max]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $load slew_max]) }]
  }
  set load_cap 0.0
  foreach scene [sta::scenes] {
    set load_cap [expr { max($load_cap, [sta::Net_capacitance $net $scene max]) }]
  }
  if { $worst <= $slew_limit && $load_cap <= $cap_limit } {
    continue
  }
  regsub {_ASAP7_75t_S?L$} $from {_ASAP7_75t_R} twin
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  dict set swaps $name [list $from $twin]
  puts [format "VT ECO: %s takes %s, %.1f ps and %.2f fF with the hold buffer" $name $twin $worst \
    [expr { $load_cap * 1e15 }]]
  incr replaced
}
puts "VT ECO: $replaced hold buffers over the slew or capacitance limit replaced by RVT twins"

# rewrite the record
set record [open $::env(RESULTS_DIR)/vt_eco.tsv w]
puts $record "instance\tfrom\tto"
dict for {name change} $swaps {
  puts $record "$name\t[join $change \t]"
}
close $record
