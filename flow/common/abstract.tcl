# Partition views for the top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The constraints leave the clock ports undriven while TIMING_VIEW is set,
# because the view would count that driver into every arc.
set ::env(TIMING_VIEW) 1
read_sdc $::env(XBAR_SDC)
source $::env(PROJECT_ROOT)/flow/common/analysis.tcl
estimate_parasitics -placement

# Write the view without derates, because the top applies its own to every
# arc of it. write_timing_model also counts source latency into the model.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(XBAR_VIEWS)/$::env(DESIGN_NAME).lib
source $::env(PROJECT_ROOT)/flow/common/abstract_outline.tcl
write_partition_abstract $::env(XBAR_VIEWS)/$::env(DESIGN_NAME).lef
puts "Abstract: $::env(DESIGN_NAME).lib and $::env(DESIGN_NAME).lef from 3_place.odb"
