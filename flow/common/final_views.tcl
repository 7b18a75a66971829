# Partition views from the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner [lindex [sta::scenes] 0]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# The constraints leave the clock ports undriven while TIMING_VIEW is set,
# because the view would count that driver into every arc. The data inputs'
# driving cell is left out here too: the level above drives each pin with
# its own cells, and a driver counted into the view's input arcs would make
# the top's hold on them look better by that driver's delay.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(XBAR_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl

# Write the view without derates, because the top applies its own to every
# arc of it. write_timing_model also counts source latency into the model.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(XBAR_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
puts "Views: $::env(DESIGN_NAME)_$corner.lib from 6_final.odb"

# The abstract does not depend on the corner, so one session writes it.
if { $corner == [lindex $::env(XBAR_VIEW_CORNERS) 0] } {
  source $::env(PROJECT_ROOT)/flow/common/abstract_outline.tcl
  write_partition_abstract $::env(XBAR_VIEWS)/$::env(DESIGN_NAME)_final.lef
  puts "Views: $::env(DESIGN_NAME)_final.lef from 6_final.odb"
}
