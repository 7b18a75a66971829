# Detailed route after a metal change

# The router keeps the A0 wiring of every net that it finds clean, and routes
# the nets whose wires the change script destroyed. Holding the other nets as
# special wiring had hidden corner spacing against them from the router.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# route the touched nets
set file [open $::env(RESULTS_DIR)/eco_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file

# Pins that an earlier attempt found without an access point lose their
# nets' wires too, so that the router reaches them afresh.
set blocked $::env(RESULTS_DIR)/eco_blocked_pins.txt
if { [file exists $blocked] } {
  set file [open $blocked]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 825 "Reroute: the database has no instance for $pin."
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  close $file
}
puts "Reroute: [llength $names] nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# check the route
if { $violations > 0 } {
  utl::error FLW 822 "Reroute: $violations violations left."
}
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 821 "Reroute: the database has no net $name."
  }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 823 "Reroute: $name has no wire."
  }
}
if { ![design_is_routed] } {
  utl::error FLW 824 "Reroute: the design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
puts "Reroute: wrote 6_0_eco.odb"
