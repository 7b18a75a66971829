# Quadrant pins

source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] dx] / double($dbu) }]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]
set lanes 16
set band [expr { $height / $lanes }]

# The partition grid's M6 straps run to the die edge, 0.288 um wide, centered
# 0.513 and 0.897 um above the core's lower edge and every 5.4 um above. An
# M6 lane pin on a track within a strap or its spacing shorts to it, which
# detailed routing cannot repair, so those tracks are taken out first.
set tech [[ord::get_db] getTech]
set grid [$block findTrackGrid [$tech findLayer M6]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set core_bottom [[$block getCoreArea] yMin]
set clearance [expr { round((0.288 / 2 + 0.15) * $dbu) }]
for { set index 0 } { $index < $track_count } { incr index } {
  set offset [expr { fmod($track_origin + $index * $track_step - $core_bottom, 5.4 * $dbu) }]
  if { $offset < 0 } {
    set offset [expr { $offset + 5.4 * $dbu }]
  }
  foreach center {0.513 0.897} {
    if { abs($offset - $center * $dbu) <= $clearance } {
      set ::edge_pins_used(west,M6,$index) 1
      set ::edge_pins_used(east,M6,$index) 1
    }
  }
}

# Lane bands run from lane 0 at the north end, so that lanes 4r to 4r+3 face
# the SRAM row r of the staging field.
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set top [expr { $height - $lane * $band }]

  # lanes in on the west edge
  set pins [concat \
    [port_bits lane_in_valid $lane] \
    [port_bits lane_in_sop $lane] \
    [port_bits lane_in_data [expr { 64 * $lane }] 64]]
  place_edge_pins $pins west {M4 M6} [expr { $top - $band }] $top

  # lanes out on the east edge in output order
  set pins [concat \
    [port_bits lane_out_valid $lane] \
    [port_bits lane_out_sop $lane] \
    [port_bits lane_out_data [expr { 64 * $lane }] 64]]
  place_edge_pins $pins east {M4 M6} [expr { $top - $band }] $top
}

# ring input, ring clock and scan in on the south-west
set pins [concat \
  [port_bits ring_in_valid] [port_bits ring_in_write] [port_bits ring_in_ack] \
  [port_bits ring_in_hop 0 3] [port_bits ring_in_address 0 8] [port_bits ring_in_data 0 32] \
  [port_bits ring_rst_n] [port_bits ring_clk]]
place_edge_pins $pins south M5 0 [expr { 0.3 * $width }]
set pins [concat [port_bits scan_en] [port_bits scan_in 0 10] [port_bits core_rst_n]]
place_edge_pins $pins south M5 [expr { 0.3 * $width }] [expr { 0.45 * $width }]

# core clock at the middle of the south edge
place_edge_pins core_clk south M5 [expr { 0.5 * $width }] [expr { 0.5 * $width }]

# schedule, scan out and ring output on the south-east
set pins [concat \
  [port_bits schedule_load] [port_bits schedule_realign] \
  [port_bits schedule_valid 0 16] [port_bits schedule_input 0 64]]
place_edge_pins $pins south M5 [expr { 0.52 * $width }] [expr { 0.75 * $width }]
set pins [concat \
  [port_bits scan_out 0 10] \
  [port_bits ring_out_valid] [port_bits ring_out_write] [port_bits ring_out_ack] \
  [port_bits ring_out_hop 0 3] [port_bits ring_out_address 0 8] [port_bits ring_out_data 0 32]]
place_edge_pins $pins south M5 [expr { 0.75 * $width }] $width

# every port must have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 722 "Port [$bterm getName] has no place in the quadrant pin plan."
  }
}
