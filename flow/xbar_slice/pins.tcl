# Slice pins

source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strips $::env(XBAR_STRIPS)
set quadrant_width [expr { [[$db findMaster xbar_quadrant] getWidth] / double($dbu) }]
set arbiter_width [expr { [[$db findMaster xbar_arbiter] getWidth] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]

# Hooks run inside a procedure, so the row geometry is kept in the global
# namespace for the procedure below.
set ::slice_quadrant_height [expr { [[$db findMaster xbar_quadrant] getHeight] / double($dbu) }]
set ::slice_arbiter_height [expr { [[$db findMaster xbar_arbiter] getHeight] / double($dbu) }]
set ::slice_core_bottom [expr { [$core yMin] / double($dbu) }]
set ::slice_strips $strips

# Row r spans these heights, from row 4 above the arbiter to row 1 at the north.
proc row_span { row } {
  set bottom [expr { $::slice_core_bottom + [dict get $::slice_strips south] + $::slice_arbiter_height
    + (4 - $row) * ([dict get $::slice_strips channel] + $::slice_quadrant_height)
    + [dict get $::slice_strips channel] }]
  return [list $bottom [expr { $bottom + $::slice_quadrant_height }]]
}

proc port_lane_pins { prefix first count } {
  set pins {}
  for { set port $first } { $port < $first + $count } { incr port } {
    lappend pins {*}[port_bits ${prefix}_valid $port] {*}[port_bits ${prefix}_sop $port] \
      {*}[port_bits ${prefix}_data [expr { 64 * $port }] 64]
  }
  return $pins
}

# The core clock enters at the middle of the west edge, near the root of
# the top's distribution.
set die [$block getDieArea]
set clock_y [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
place_edge_pins [port_bits core_clk] west M6 [expr { $clock_y - 0.5 }] [expr { $clock_y + 0.5 }]

# Ingress faces the rows whose quadrants take it, lowest input to the north.
# Each span keeps 1 um clear of the row's ends, so that a pin moved to its
# nearest free track still faces the row.
lassign [row_span 1] bottom top
place_edge_pins [port_lane_pins ingress 0 8] west {M4 M6} [expr { $bottom + 1 }] [expr { $top - 1 }]
set bottom [lindex [row_span 3] 0]
set top [lindex [row_span 2] 1]
place_edge_pins [port_lane_pins ingress 16 16] west {M4 M6} [expr { $bottom + 1 }] [expr { $top - 1 }]
lassign [row_span 4] bottom top
place_edge_pins [port_lane_pins ingress 8 8] west {M4 M6} [expr { $bottom + 1 }] [expr { $top - 1 }]

# Egress faces the row pair that merges it.
set bottom [lindex [row_span 2] 0]
set top [lindex [row_span 1] 1]
place_edge_pins [port_lane_pins egress 0 16] east {M4 M6} [expr { $bottom + 1 }] [expr { $top - 1 }]
set bottom [lindex [row_span 4] 0]
set top [lindex [row_span 3] 1]
place_edge_pins [port_lane_pins egress 16 16] east {M4 M6} [expr { $bottom + 1 }] [expr { $top - 1 }]

# requests and grants under the arbiter, in its own pin order
set arbiter_left [expr { $core_left + [dict get $strips west] + ($quadrant_width - $arbiter_width) / 2 }]
set arbiter_right [expr { $arbiter_left + $arbiter_width }]
set arbiter_middle [expr { ($arbiter_left + $arbiter_right) / 2 }]
proc request_grant_pins { first count } {
  set pins {}
  for { set input $first } { $input < $first + $count } { incr input } {
    lappend pins {*}[port_bits request_valid $input] {*}[port_bits request_set $input] \
      {*}[port_bits request_output [expr { 5 * $input }] 5] \
      {*}[port_bits grant_valid $input] {*}[port_bits grant_output [expr { 5 * $input }] 5]
  }
  return $pins
}
place_edge_pins [request_grant_pins 0 16] south M5 [expr { $arbiter_left + 2 }] [expr { $arbiter_middle - 1 }]
place_edge_pins [request_grant_pins 16 16] south M5 [expr { $arbiter_middle + 1 }] [expr { $arbiter_right - 2 }]

# ring input, ring clock, resets and scan in west of the arbiter
set pins [concat \
  [port_bits ring_in_valid] [port_bits ring_in_write] [port_bits ring_in_ack] \
  [port_bits ring_in_hop 0 3] [port_bits ring_in_address 0 8] [port_bits ring_in_data 0 32] \
  [port_bits ring_rst_n] [port_bits ring_clk] [port_bits core_rst_n] [port_bits scan_en] \
  [port_bits scan_in 0 57]]
place_edge_pins $pins south M5 $core_left [expr { $arbiter_left - 2 }]

# scan out and ring output east of the arbiter
set pins [concat \
  [port_bits scan_out 0 57] \
  [port_bits ring_out_valid] [port_bits ring_out_write] [port_bits ring_out_ack] \
  [port_bits ring_out_hop 0 3] [port_bits ring_out_address 0 8] [port_bits ring_out_data 0 32]]
place_edge_pins $pins south M5 [expr { $arbiter_right + 2 }] [expr { [$core xMax] / double($dbu) }]

# every port must have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 722 "Port [$bterm getName] has no place in the slice pin plan."
  }
}
