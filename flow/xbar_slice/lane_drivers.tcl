# Slice lane drivers

# Every lane pin of a quadrant gets a buffer of its own in the strip in front
# of it, at the pin's height. The global router otherwise takes the Steiner
# trunk of each lane net along the pins' own column at the partition's edge,
# where the partition leaves it two tracks, and ran 750 nets through one
# column edge. The buffers of one input, or of one output, sit at the same
# distance from the partition in every row, and that distance steps with the
# lane and bit, so that the vertical runs between rows spread over the whole
# strip. The west strip gives inputs 0 to 15, which run the full column, its
# western half. The merge cells behind each receiver join its column.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set ::lane_bits 66
set ::lanes 16
set driver_cell BUFx2_ASAP7_75t_L
set edge_clearance 1.5

# column edges in um
source $::env(PROJECT_ROOT)/flow/xbar_slice/column.tcl
lassign [slice_column_edges $block] column_left column_right
set column_left [expr { $column_left / double($dbu) }]
set column_right [expr { $column_right / double($dbu) }]
set west_middle [expr { ($core_left + $column_left) / 2 }]
set ::lane_driver_spans [dict create \
  west0 [list [expr { $core_left + 1.0 }] $west_middle] \
  west1 [list $west_middle [expr { $column_left - $edge_clearance }]] \
  east [list [expr { $column_right + $edge_clearance }] [expr { $core_right - 1.0 }]]]

# position of a lane bit across its span, data bits first, then sop and valid
proc lane_driver_x { span pin } {
  lassign [dict get $::lane_driver_spans $span] low high
  if { [regexp {_data\[([0-9]+)\]$} $pin match index] } {
    set lane [expr { $index / 64 }]
    set bit [expr { $index % 64 }]
  } elseif { [regexp {_sop\[([0-9]+)\]$} $pin match lane] } {
    set bit 64
  } elseif { [regexp {_valid\[([0-9]+)\]$} $pin match lane] } {
    set bit 65
  } else {
    utl::error FLW 731 "Lane pin $pin has no place among the lane drivers."
  }
  set slot [expr { $lane * $::lane_bits + $bit + 0.5 }]
  return [expr { $low + ($high - $low) * $slot / ($::lanes * $::lane_bits) }]
}

# insert one driver for each lane input pin and one receiver for each lane
# output pin of every quadrant
set inserted 0
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
    [$block getInsts]] {
  if { [[$inst getMaster] getName] != "xbar_quadrant" } {
    continue
  }
  set name [$inst getName]
  regexp {_in([01])_out[01]$} $name match input_half
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [string match lane_in_* $pin] } {
      set x [lane_driver_x west$input_half $pin]
    } elseif { [string match lane_out_* $pin] } {
      set x [lane_driver_x east $pin]
    } else {
      continue
    }
    set y [expr { ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu }]
    regsub -all {[][]} "${name}_$pin" _ buffer
    set buffer [string trimright $buffer _]
    if { [string match lane_in_* $pin] } {
      insert_buffer -buffer_cell $driver_cell -net [$net getName] -load_pins [list "$name/$pin"] \
        -location [list $x $y] -buffer_name lane_drive_$buffer -net_name lane_drive_${buffer}_net
    } else {
      set loads {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      foreach load [$net getBTerms] {
        lappend loads [$load getName]
      }
      insert_buffer -buffer_cell $driver_cell -net [$net getName] -load_pins $loads \
        -location [list $x $y] -buffer_name lane_receive_$buffer -net_name lane_receive_${buffer}_net

      # Move the merge cells that the receiver drives into its column, so that
      # the run between the two rows of a merge pair stays there too.
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          set receiver [$load getInst]
        }
      }
      set receiver_net [[$receiver getFirstOutput] getNet]
      foreach load [$receiver_net getITerms] {
        set cell [$load getInst]
        if { [$load isInputSignal] && $cell != $receiver } {
          lassign [$cell getLocation] cell_x cell_y
          $cell setLocation [expr { round($x * $dbu) }] $cell_y
        }
      }
    }
    incr inserted
  }
}
puts "Lane drivers: $inserted buffers at the quadrants' lane pins"
