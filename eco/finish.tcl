# End of a metal change: route the touched nets globally and hand them to
# the detailed router

# Destroy the wires of the touched nets, end the incremental global route,
# and write the list of nets and the database.
proc eco_finish { touched } {
  foreach net $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts "B0: rerouting [$net getName] ([llength [$net getITerms]] pins)"
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set file [open $::env(RESULTS_DIR)/eco_nets.txt w]
  foreach net $touched {
    puts $file [$net getName]
  }
  close $file
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
  puts "B0: wrote 6_0_eco.odb with [llength $touched] nets to reroute"
}
