# Flow checks on faulty inputs

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set missed {}

# Run one check and expect it to stop with its own message.
proc expect_failure { name message body } {
  global missed
  puts "Fault: $name"
  if { [catch { uplevel 1 $body } result] && [string match "*$message*" $result] } {
    puts "found fault: $name"
  } else {
    puts "missed fault: $name ($result)"
    lappend missed $name
  }
}

# constraint that matches nothing
set faulty_sdc [file join $::env(OBJECTS_DIR) flow_checks_bad.sdc]
set sdc [open $faulty_sdc w]
puts $sdc "source $::env(XBAR_SDC)"
puts $sdc "set_input_delay 100 -clock core_clk \[get_ports no_such_port\]"
close $sdc
set good_sdc $::env(XBAR_SDC)
set ::env(XBAR_SDC) $faulty_sdc
expect_failure constraint_matches_nothing "FLW-0711" { check_constraints }
set ::env(XBAR_SDC) $good_sdc

# endpoints left unconstrained by a lost clock
delete_clock [get_clocks ring_clk]
expect_failure unconstrained_endpoint "FLW-0712" { check_unconstrained_endpoints }
read_sdc $good_sdc

# macro moved onto its neighbour
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
set home [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
expect_failure illegal_macro "FLW-0713" { check_macros }
$first setLocation {*}$home
$first setPlacementStatus FIRM

# supply pin cut from its net
foreach iterm [$first getITerms] {
  if { [[$iterm getMTerm] getSigType] == "POWER" } {
    $iterm disconnect
    break
  }
}
expect_failure unconnected_supply "FLW-0714" { check_supplies }

if { [llength $missed] > 0 } {
  utl::error FLW 719 "Flow checks missed: $missed"
}
puts "Every flow check failed on its fault"
