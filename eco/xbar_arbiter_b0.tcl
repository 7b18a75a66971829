# Arbiter B0 metal change

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(XBAR_A0_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/common/global_route_prepare.tcl
source $::env(PROJECT_ROOT)/eco/finish.tcl

# find the phase flags
set accept [$block findInst {u_match_engine.accept_phase$_SDFF_PN0_}]
set first [$block findInst {u_match_engine.first_iteration$_SDFF_PN0_}]
if { $accept == "NULL" || $first == "NULL" } {
  utl::error FLW 801 "B0: accept_phase or first_iteration is not a register of the A0 database."
}
set accept_n [[$accept findITerm QN] getNet]
set first_n [[$first findITerm QN] getNet]

# The A0 netlist folds pointer_advance into accept_phase, which no other logic
# reads, so every functional load of the flag is a pointer update. Only the
# scan input of the next flop stays on it.
set enables {}
foreach iterm [$accept_n getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI" } {
    lappend enables $iterm
  }
}
if { [llength $enables] == 0 } {
  utl::error FLW 802 "B0: accept_phase drives no pointer update."
}
puts "B0: [llength $enables] loads of accept_phase take the new pointer_advance"

# Take the free OR2 spare nearest the two flags. A spare is free while all
# its inputs sit on its group's tie-off and its output is open.
lassign [$accept getLocation] x0 y0
lassign [$first getLocation] x1 y1
set target_x [expr { ($x0 + $x1) / 2 }]
set target_y [expr { ($y0 + $y1) / 2 }]
set gate NULL
set best 0
foreach inst [$block getInsts] {
  if { ![string match spare_group*_or2_* [$inst getName]] || [[$inst findITerm Y] getNet] != "NULL" } {
    continue
  }
  set tied 1
  foreach pin {A B} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || ![string match spare_group*_low [$net getName]] } {
      set tied 0
    }
  }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
  if { $tied && ($gate == "NULL" || $distance < $best) } {
    set gate $inst
    set best $distance
  }
}
if { $gate == "NULL" } {
  utl::error FLW 803 "B0: no free OR2 spare is left."
}
set tie [[$gate findITerm A] getNet]
puts [format "B0: %s (%s) at %.1f um from the flags" [$gate getName] [[$gate getMaster] getName] \
  [expr { double($best) / $dbu }]]

# Rewire in one incremental global route. With QN outputs, the OR2 of the
# inverted flags gives the inverted enable that the old loads of QN expect.
# The flow marks spares and their tie-off dont_touch, so the gate taken
# leaves both unmarked and the tie-off is marked again.
global_route -start_incremental
$gate setDoNotTouch 0
$tie setDoNotTouch 0
[$gate findITerm A] disconnect
[$gate findITerm B] disconnect
$tie setDoNotTouch 1
set advance_n [odb::dbNet_create $block u_match_engine.pointer_advance_n]
$advance_n setSigType SIGNAL
[$gate findITerm A] connect $accept_n
[$gate findITerm B] connect $first_n
[$gate findITerm Y] connect $advance_n
foreach iterm $enables {
  $iterm disconnect
  $iterm connect $advance_n
}

# route the touched nets again
set touched [list $accept_n $first_n $advance_n $tie]
eco_finish $touched
