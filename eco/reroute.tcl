# Detailed route of the nets that a metal change touched

# One pass routes XBAR_REROUTE_PASS_NETS of the nets that the change script
# listed in eco_nets.txt, taken from south to north, each pass in a session
# of its own. A detailed route of a whole routed partition passed 6 GB on the
# arbiter, one pass over every net of the quadrant's change passed it too, and
# the router keeps about 1 GB from one call to the next in a session.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# this pass's nets, and those left for later passes, by the height of their pins
set file [open $::env(RESULTS_DIR)/eco_nets.txt]
set nets {}
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 821 "Reroute: the database has no net $name."
  }
  set sum 0
  set count 0
  foreach iterm [$net getITerms] {
    set sum [expr { $sum + [lindex [[$iterm getInst] getLocation] 1] }]
    incr count
  }
  lappend nets [list $net [expr { $count ? $sum / $count : 0 }]]
}
close $file
set nets [lmap entry [lsort -integer -index 1 $nets] { lindex $entry 0 }]
set size $::env(XBAR_REROUTE_PASS_NETS)
set pass $::env(XBAR_REROUTE_PASS)
set passes [expr { ([llength $nets] + $size - 1) / $size }]
set first [expr { $pass * $size }]
set routed [lrange $nets $first [expr { $first + $size - 1 }]]
set later [lrange $nets [expr { $first + $size }] end]
puts "Reroute: pass [expr { $pass + 1 }] of $passes, [llength $routed] nets"

# Hold every other routed net as fixed special wiring, which the router
# treats as blockage. Their guides go, because the router rejects guides that
# the repairs after global routing left behind.
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || $net in $routed || $net in $later } {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "Reroute: [llength $held] nets held"

# keep the later passes' nets out, with their guides aside
set kept {}
foreach net $later {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  $net clearGuides
  $net setSpecial
}

# The router takes the pin access that the change script found, because
# its own pass crashes on the held nets' pins.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_[expr { $pass + 1 }].rpt -verbose 1 -no_pin_access
set violations [detailed_route_num_drvs]

# give the nets back their wires and guides
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
foreach net $later {
  $net clearSpecial
}
foreach entry $kept {
  lassign $entry net layer via_layer x0 y0 x1 y1 congested
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}

# check the pass, and the whole route after the last one
if { $violations > 0 } {
  utl::error FLW 822 "Reroute: pass [expr { $pass + 1 }] left $violations violations."
}
foreach net $routed {
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 823 "Reroute: [$net getName] has no wire."
  }
}
if { [llength $later] == 0 && ![design_is_routed] } {
  utl::error FLW 824 "Reroute: the design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
puts "Reroute: wrote 6_0_eco.odb"
