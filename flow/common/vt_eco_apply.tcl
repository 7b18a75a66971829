# Threshold voltage swaps applied to the routed database

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
set block [ord::get_db_block]

# apply each recorded swap, checking that the cell is still the one replaced
set record [open $::env(RESULTS_DIR)/vt_eco.tsv]
gets $record
set count 0
while { [gets $record line] >= 0 } {
  lassign [split $line "\t"] name from to
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $from } {
    utl::error FLW 775 "Vt swap of $name from $from does not match the routed database."
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  incr count
}
close $record
puts "VT ECO: $count swaps applied to 6_1_fill.odb"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
