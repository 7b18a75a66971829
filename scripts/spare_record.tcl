# Spare cell record

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# collect the spares by name
set spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_group([0-9]+)_} [$inst getName] -> group] } {
    lappend spares [list [$inst getName] $group $inst]
  }
}

set record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $record "group\tinstance\tcell\tx_um\ty_um\torientation"
foreach entry [lsort -dictionary -index 0 $spares] {
  lassign $entry name group inst
  set box [$inst getBBox]
  puts $record [format "%d\t%s\t%s\t%.3f\t%.3f\t%s" $group $name [[$inst getMaster] getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient]]
}
close $record
puts "Spares: [llength $spares] spare and tie cells recorded in spares.tsv"
