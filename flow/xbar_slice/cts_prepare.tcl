# Slice clock trunk

source $::env(PROJECT_ROOT)/flow/common/cts_prepare.tcl

# The stock tree builder spread one tree over the whole 900 um column, put the
# partitions on a macro tree of their own and padded the register tree to
# their insertion delay, which gave 1.3 ns of insertion and 600 ps of skew.
# The slice builds its own trunk instead. A spine of buffers runs from the
# clock port up the west strip, with a node in each channel or strip below a
# partition, where that partition's clock pin sits. A node buffer drives a tap
# buffer beside the partition pin and a feeder in each strip. Because every
# node hangs on one spine, the paths between a partition and the top's
# registers beside it share the spine up to their node, and the timer removes
# the variation on that shared part.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strips $::env(XBAR_STRIPS)
set trunk_x [expr { [$core xMin] + round(([dict get $strips west] - 5.0) * $dbu) }]
set trunk_spacing [expr { 90 * $dbu }]

# Make a clock buffer at x y, driven by net, and return its output net.
proc trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $output
}

# Make a chain of stages buffers from the root net at port_x root_y, spread
# evenly along the run west to x, then up the strip to y, and return its
# output net.
proc trunk_chain { prefix stages root_net port_x root_y x y } {
  set net $root_net
  set rise [expr { $y - $root_y }]
  set run [expr { $x - $port_x }]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set fraction [expr { double($stage) / $stages }]
    set along [expr { $fraction * (abs($run) + abs($rise)) }]
    if { $along <= abs($run) } {
      set stage_x [expr { $port_x + ($run < 0 ? -$along : $along) }]
      set stage_y $root_y
    } else {
      set stage_x $x
      set stage_y [expr { $root_y + ($along - abs($run)) * ($rise < 0 ? -1 : 1) }]
    }
    set net [trunk_buffer ${prefix}_$stage $stage_x $stage_y $net]
  }
  return $net
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [box_center [$clock_port getBBox]] port_x port_y
set root_y [expr { [$core yMin] + 2 * $dbu }]

# The east feeders stand in the middle of the east strip.
source $::env(PROJECT_ROOT)/flow/xbar_slice/column.tcl
lassign [slice_column_edges $block] column_left column_right
set east_x [expr { ($column_right + [$core xMax]) / 2 }]

# one node below each partition, at the middle of its channel or strip
set nodes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm core_clk]
  lassign [box_center [$pin getBBox]] pin_x pin_y
  set gap [expr { [$inst getName] == "u_arbiter" ? [dict get $strips south] : [dict get $strips channel] }]
  set node_y [expr { [[$inst getBBox] yMin] - round($gap * $dbu / 2.0) }]
  lappend nodes [list [$inst getName] $pin $pin_x $node_y]
}
set nodes [lsort -integer -index 3 $nodes]

# Run the spine from the root buffer at the port to each node in turn, with a
# buffer at least every trunk spacing and one at each node.
set spine_net [trunk_buffer clktrunk_root $port_x $root_y $clock_net]
set spine_x $port_x
set spine_y $root_y
set spine_count 0
set ::slice_trunk_nodes {}
set index 0
foreach node $nodes {
  lassign $node name pin pin_x node_y
  set length [expr { abs($trunk_x - $spine_x) + abs($node_y - $spine_y) }]
  set stages [expr { max(1, int(ceil(double($length) / $trunk_spacing))) }]
  set spine_net [trunk_chain clktrunk_$index $stages $spine_net $spine_x $spine_y $trunk_x $node_y]
  set spine_x $trunk_x
  set spine_y $node_y
  incr spine_count $stages
  set node_net [trunk_buffer clknode_$index [expr { $trunk_x + 1 * $dbu }] $node_y $spine_net]
  set tap_net [trunk_buffer clktap_$index $pin_x $node_y $node_net]
  $pin connect $tap_net
  set west_net [trunk_buffer clkbranch_$index [expr { $trunk_x + 2 * $dbu }] $node_y $node_net]
  set east_net [trunk_buffer clkbranch_east_$index $east_x $node_y $node_net]
  lappend ::slice_trunk_nodes [list $name $node_y [$tap_net getName] [list [$west_net getName] [$east_net getName]] \
    [$node_net getName]]
  incr index
}

# Hang each register and clock gate on a branch of its own band. The strips
# are cut into bands of band height, and the column's free rows form one band
# each. A band takes the feeder of the nearest node on its side, and its
# registers and its clock gates get separate branches, so that the step after
# the tree can clock the gated registers with the others. One branch per
# node and strip spread its registers over 150 ps, since the tree builder
# put the buffers for far sinks in the channel and ran their leaf nets up to
# 120 um.
set band_height [expr { 45 * $dbu }]
set column_bands [slice_column_bands $block]
set bands {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clktrunk_* [$inst getName]] } {
    continue
  }
  lassign [box_center [$inst getBBox]] x y
  if { $x < $column_left } {
    set side 0
    set band west_[expr { ($y - [$core yMin]) / $band_height }]
  } elseif { $x > $column_right } {
    set side 1
    set band east_[expr { ($y - [$core yMin]) / $band_height }]
  } else {
    set side 0
    set band column_0
    set index 0
    foreach free $column_bands {
      if { $y >= [lindex $free 0] && $y <= [lindex $free 1] } {
        set band column_$index
      }
      incr index
    }
  }
  set kind [expr { [string match ICG* [[$inst getMaster] getName]] ? "gates" : "regs" }]
  dict lappend bands ${band}_$kind [list $iterm $x $y $side]
}

# Put each band's branch buffer at the centre of its sinks, driven by the
# feeder of the node nearest to it.
set node_branches [lrepeat [llength $::slice_trunk_nodes] {}]
dict for {band sinks} $bands {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink iterm x y side
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set center_x [expr { $sum_x / [llength $sinks] }]
  set center_y [expr { $sum_y / [llength $sinks] }]
  set best ""
  set position 0
  foreach node $::slice_trunk_nodes {
    set distance [expr { abs($center_y - [lindex $node 1]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $position
      set best_distance $distance
    }
    incr position
  }
  set feeder [$block findNet [lindex $::slice_trunk_nodes $best 3 $side]]
  set branch_net [trunk_buffer clkband_$band $center_x $center_y $feeder]
  foreach sink $sinks {
    [lindex $sink 0] connect $branch_net
  }
  lset node_branches $best [concat [lindex $node_branches $best] [list [$branch_net getName]]]
}

# drop a feeder that drives no band
set kept {}
set feeder_count 0
foreach node $::slice_trunk_nodes branches $node_branches {
  foreach feeder_name [lindex $node 3] {
    set net [$block findNet $feeder_name]
    if { [llength [$net getITerms]] > 1 } {
      incr feeder_count
    } else {
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
    }
  }
  lappend kept [lreplace $node 3 3 $branches]
}
set ::slice_trunk_nodes $kept
puts "Clock tree: spine of $spine_count buffers to [llength $nodes] nodes, $feeder_count feeders, [dict size $bands] band branches"

# The tree builder builds the band branches and the clock gates' outputs,
# and leaves the spine, taps and feeders as they are.
set clock_nets {}
foreach node $::slice_trunk_nodes {
  lappend clock_nets {*}[lindex $node 3]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend clock_nets [[$iterm getNet] getName]
      }
    }
  }
}

# ring clock sinks of the top
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
    lappend ring_sinks $iterm
  }
}

# Each partition's ring clock pin gets a chain and tap of its own, all with
# the stage count of the longest, one strip track further west. On
# the two branches, the partition pins up to 700 um away saw 1.8 ns of slew,
# and neighbouring quadrants were clocked 360 ps apart at FF.
lassign [box_center [[$block findBTerm ring_clk] getBBox]] ring_port_x ring_port_y
set ring_root [trunk_buffer clkring_root $ring_port_x $root_y $ring_net]
set ring_trunk_x [expr { $trunk_x - 3 * $dbu }]
set longest 0
foreach node $nodes {
  set length [expr { abs($ring_trunk_x - $ring_port_x) + abs([lindex $node 3] - $root_y) }]
  set longest [expr { max($longest, $length) }]
}
set stages [expr { max(1, int(ceil(double($longest) / $trunk_spacing))) }]
set index 0
foreach node $nodes {
  lassign $node name pin pin_x node_y
  set ring_pin [[$block findInst $name] findITerm ring_clk]
  lassign [box_center [$ring_pin getBBox]] ring_pin_x ring_pin_y
  set net [trunk_chain clkringtrunk_$index $stages $ring_root $ring_port_x $root_y $ring_trunk_x $node_y]
  $ring_pin connect [trunk_buffer clkringtap_$index $ring_pin_x $node_y $net]
  incr index
}
puts "Clock tree: ring clock chains to [llength $nodes] partitions"

# The top's own ring clock sinks, the ring stage's clock gate and one
# register, stand together in the east strip, so a chain like the
# partitions' ends at their centre. Two branch buffers in the channel above
# the arbiter, driven from the port net itself, had given the gate 650 ps of
# slew at FF and clocked the ring registers about 0.5 ns after the
# partitions' ring pins.
set sum_x 0
set sum_y 0
foreach iterm $ring_sinks {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set sink_count [llength $ring_sinks]
set ring_stage_net [trunk_chain clkringstage $stages $ring_root $ring_port_x $root_y \
  [expr { $sum_x / $sink_count }] [expr { $sum_y / $sink_count }]]
foreach iterm $ring_sinks {
  $iterm connect $ring_stage_net
}
puts "Clock tree: $sink_count ring clock sinks of the top on a chain of their own"

# The tree builder splits the net list at spaces and looks each name up as
# stored, so the names are joined without list quoting.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -obstruction_aware \
  -clk_nets [join $clock_nets " "]]
