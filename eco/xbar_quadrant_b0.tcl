# Quadrant B0 metal change

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(XBAR_A0_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/common/global_route_prepare.tcl
source $::env(PROJECT_ROOT)/eco/finish.tcl
set lanes 16

proc register_output { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 811 "B0: $name is not a register of the A0 database."
  }
  return [[$inst findITerm QN] getNet]
}

proc named_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 812 "B0: the A0 database has no net $name."
  }
  return $net
}

proc net_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  utl::error FLW 813 "B0: net [$net getName] has no driver."
}

# A spare is free while every input sits on its group's tie-off and a gate's
# output is open. A flop's output always drives the next scan input.
proc spare_is_free { inst } {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && $pin ni {CLK SE SI} } {
      set net [$iterm getNet]
      if { $net == "NULL" || ![string match spare_group*_low [$net getName]] } {
        return 0
      }
    }
    if { [$iterm isOutputSignal] && $pin != "QN" && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc take_spare { kind x y } {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_group*_${kind}_* [$inst getName]] || [$inst getName] in $::taken } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { ($best == "NULL" || $distance < $best_distance) && [spare_is_free $inst] } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 814 "B0: no free $kind spare is left."
  }
  lappend ::taken [$best getName]
  $best setDoNotTouch 0
  return [list $best $best_distance]
}

# Move a pin to another net and keep the nets of both ends for rerouting.
# Spare tie-offs are dont_touch, and stay so.
proc move_pin { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
}

# slot flags of each lane
for { set i 0 } { $i < $lanes } { incr i } {
  set source(sched_n:$i) [register_output "g_lane\\\[$i\\\].u_lane.u_read.lane_scheduled\$_SDFFE_PN0P_"]
  set source(read_n:$i) [register_output "g_lane\\\[$i\\\].u_lane.u_read.lane_read\$_SDFFE_PN0P_"]
  set source(read:$i) [named_net "lane_read\\\[$i\\\]"]
}

# status clear and core reset
set source(clear_mask_n) [register_output {u_registers.u_clear_transfer.core_value\[16\]$_SDFFE_PN0P_}]
set source(reset) [register_output {reset_n$_DFF_P_}]

# The clear pulse of A0 has no cell left for bit 16, so it is rebuilt from
# the core load, which is the one gate that reads the restart flag.
set readers {}
foreach iterm [[register_output {u_registers.u_clear_transfer.restart$_DFF_P_}] getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI" } {
    lappend readers $iterm
  }
}
if { [llength $readers] != 1 } {
  utl::error FLW 815 "B0: the restart flag has [llength $readers] readers, not the core load alone."
}
foreach iterm [[[lindex $readers 0] getInst] getITerms] {
  if { [$iterm isOutputSignal] } {
    set source(clear_load) [$iterm getNet]
  }
}

# The reserved synchronizer's first stage takes a tie-off in A0.
set status_pin NULL
foreach iterm [[named_net {u_registers.u_late_sync/_2_}] getITerms] {
  if { [$iterm isOutputSignal] } {
    foreach input [[$iterm getInst] getITerms] {
      set net [$input getNet]
      if { [$input isInputSignal] && $net != "NULL" } {
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
            set status_pin $input
          }
        }
      }
    }
  }
}
if { $status_pin == "NULL" } {
  utl::error FLW 816 "B0: the reserved status bit has no tie-off to replace."
}

# flag register: the free spare flop nearest the synchronizer
set taken {}
set touched {}
lassign [[$status_pin getInst] getLocation] x y
lassign [take_spare flop $x $y] flop distance
set source(flag_n) [[$flop findITerm QN] getNet]
puts [format "B0: %-12s %-22s %s, %.1f um from the synchronizer" flag_register [$flop getName] \
  [[$flop getMaster] getName] [expr { double($distance) / $dbu }]]

# Gates in order: name, spare kind, pins. Each chain collects the late events
# (lane_scheduled and not lane_read) of four neighbouring lanes, active low.
# A0 keeps lane_scheduled itself for seven lanes only, so the chains take its
# inverse through OR2 and OA21 in place of AOI22.
set gates {
  {north_1 or2 {A sched_n:1 B read:1}}
  {north_2 oa21 {A1 sched_n:2 A2 read:2 B north_1}}
  {north_0 oa21 {A1 sched_n:0 A2 read:0 B north_2}}
  {north_3 oa21 {A1 sched_n:3 A2 read:3 B north_0}}
  {middle_4 or2 {A sched_n:4 B read:4}}
  {middle_5 oa21 {A1 sched_n:5 A2 read:5 B middle_4}}
  {middle_6 oa21 {A1 sched_n:6 A2 read:6 B middle_5}}
  {middle_7 oa21 {A1 sched_n:7 A2 read:7 B middle_6}}
  {south_10 or2 {A sched_n:10 B read:10}}
  {south_9 oa21 {A1 sched_n:9 A2 read:9 B south_10}}
  {south_14 oa21 {A1 sched_n:14 A2 read:14 B south_9}}
  {south_15 oa21 {A1 sched_n:15 A2 read:15 B south_14}}
  {south_12 or2 {A sched_n:12 B read:12}}
  {south_11 oa21 {A1 sched_n:11 A2 read:11 B south_12}}
  {south_13 oa21 {A1 sched_n:13 A2 read:13 B south_11}}
  {south_8 oa21 {A1 sched_n:8 A2 read:8 B south_13}}
  {upper nand2 {A north_3 B middle_7}}
  {lower nand2 {A south_15 B south_8}}
  {any or2 {A upper B lower}}
  {clear_mask inv {A clear_mask_n}}
  {clear and2 {A clear_load B clear_mask}}
  {hold nor2 {A flag_n B clear}}
  {keep_n nor2 {A any B hold}}
  {next nor2 {A reset B keep_n}}
  {flag inv {A flag_n}}
}

# Place each gate on the free spare nearest its inputs, in one incremental
# global route.
global_route -start_incremental
foreach gate $gates {
  lassign $gate name kind pins
  set sum_x 0
  set sum_y 0
  foreach {pin from} $pins {
    lassign [net_place $source($from)] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [expr { [llength $pins] / 2 }]
  lassign [take_spare $kind [expr { $sum_x / $count }] [expr { $sum_y / $count }]] inst distance
  set output [odb::dbNet_create $block late_$name]
  $output setSigType SIGNAL
  foreach {pin from} $pins {
    move_pin [$inst findITerm $pin] $source($from)
  }
  move_pin [$inst findITerm Y] $output
  set source($name) $output
  puts [format "B0: %-12s %-22s %s, %.1f um from its inputs" $name [$inst getName] \
    [[$inst getMaster] getName] [expr { double($distance) / $dbu }]]
}
puts "B0: [expr { [llength $taken] - 1 }] spare gates and one spare flop"

# close the flag loop and read it on the reserved status bit
move_pin [$flop findITerm D] $source(next)
move_pin $status_pin $source(flag)

# Every lane valid follows lane_read. The read_valid register's input gate
# takes the inverse of lane_scheduled, and now takes that of lane_read.
for { set i 0 } { $i < $lanes } { incr i } {
  set valid [$block findInst "g_lane\\\[$i\\\].u_lane.u_read.read_valid\$_SDFF_PN0_"]
  set gate [[[$valid findITerm D] getNet] getITerms]
  set moved 0
  foreach iterm $gate {
    if { [$iterm isOutputSignal] } {
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] == $source(sched_n:$i) } {
          move_pin $input $source(read_n:$i)
          incr moved
        }
      }
    }
  }
  if { $moved != 1 } {
    utl::error FLW 817 "B0: the read_valid input of lane $i does not take lane_scheduled directly."
  }
}
puts "B0: $lanes lane valids moved to lane_read"

# route the touched nets again
eco_finish [lsort -unique $touched]
