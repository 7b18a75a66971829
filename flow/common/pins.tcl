# Pin placement procedures

# Each pin is given by the point where its track meets the die edge, which ppl
# then reports as moved by half the pin length.
suppress_message PPL 70

# Bits of a bus from first to first + count - 1, or a single port.
proc port_bits { name { first -1 } { count 1 } } {
  if { $first < 0 } {
    return [list $name]
  }
  set bits {}
  for { set i $first } { $i < $first + $count } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread pins evenly along one die edge between two positions (um from the
# south or west end of that edge), taking the layers in turn. Each pin goes on
# the free track of its layer nearest to its share of the segment.
proc place_edge_pins { pins side layers from to } {
  global edge_pins_used
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $pins]
  if { $count == 0 } {
    return
  }
  set vertical_edge [expr { $side == "west" || $side == "east" }]
  if { $vertical_edge } {
    set origin [$die yMin]
  } else {
    set origin [$die xMin]
  }
  set step [expr { ($to - $from) * $dbu / double($count) }]

  for { set k 0 } { $k < $count } { incr k } {
    set pin [lindex $pins $k]
    if { [$block findBTerm $pin] == "NULL" } {
      utl::error FLW 721 "No port $pin to place on the $side edge."
    }
    set layer [lindex $layers [expr { $k % [llength $layers] }]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if { $vertical_edge } {
      lassign [$grid getGridPatternY 0] track_origin track_count track_step
    } else {
      lassign [$grid getGridPatternX 0] track_origin track_count track_step
    }

    # nearest free track
    set wanted [expr { $origin + $from * $dbu + ($k + 0.5) * $step }]
    set index [expr { round(($wanted - $track_origin) / double($track_step)) }]
    for { set offset 0 } { $offset < $track_count } { incr offset } {
      set found ""
      foreach candidate [list [expr { $index + $offset }] [expr { $index - $offset }]] {
        if { $candidate >= 0 && $candidate < $track_count
          && ![info exists edge_pins_used($side,$layer,$candidate)] } {
          set found $candidate
          break
        }
      }
      if { $found != "" } {
        break
      }
    }
    set edge_pins_used($side,$layer,$found) 1
    set position [expr { ($track_origin + $found * $track_step) / double($dbu) }]

    switch $side {
      west { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
      south { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}
