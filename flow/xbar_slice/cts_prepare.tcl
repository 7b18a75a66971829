# Slice clock trunk

source $::env(PROJECT_ROOT)/flow/common/cts_prepare.tcl

# The stock tree builder spread one tree over the whole 900 um column, put the
# partitions on a macro tree of their own and padded the register tree to
# their insertion delay, which gave 1.3 ns of insertion and 600 ps of skew.
# The slice builds its own distribution instead, balanced by structure: from
# a root beside the clock port at the middle of the west edge, one chain of
# equal buffers and equal stage lengths runs up or down the west strip to a
# node below each partition. Chains to nearer nodes zig-zag across the strip,
# so that every quadrant node sees the same cells and the same wire at every
# corner. Each node drives its partition's tap and, behind a fixed count of
# pad stages that stands for the partition's own insertion, the hubs of the
# top's register bands beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strips $::env(XBAR_STRIPS)
# The trunk runs up the middle of the west strip's eastern half. Beside the
# partitions' west pin edge, where it stood first, the lane drivers and the
# pin escapes fill the vertical layers, and the global router detoured the
# longest chain stages by up to 90 um (95 and 110 ps a stage at SS for about
# 47 planned).
set trunk_x [expr { [$core xMin] + round(([dict get $strips west] - $::env(XBAR_CLOCK_TRUNK_INSET)) * $dbu) }]
set stage_length [expr { $::env(XBAR_CLOCK_STAGE) * $dbu }]
set pad_stages $::env(XBAR_CLOCK_PAD_STAGES)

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

# Make a chain of stages buffers from x y to x end_y, each stage the same
# Manhattan length. A chain shorter than stages times length swings west and
# back on alternate stages, so its stage count must then be even.
proc trunk_chain { prefix input x y end_y stages length } {
  set rise [expr { double($end_y - $y) / $stages }]
  set swing [expr { $length - abs($rise) }]
  if { $swing > 0.5 * [[ord::get_db_block] getDbUnitsPerMicron] && $stages % 2 } {
    utl::error FLW 774 "Clock chain $prefix swings with an odd stage count."
  }
  set swing [expr { max(0.0, $swing) }]
  if { $x - $swing < [[[ord::get_db_block] getCoreArea] xMin] } {
    utl::error FLW 777 "Clock chain $prefix swings out of the core."
  }
  set net $input
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set stage_x [expr { $stage % 2 ? $x - $swing : $x }]
    set net [trunk_buffer ${prefix}_$stage $stage_x [expr { $y + $stage * $rise }] $net]
  }
  return $net
}

# Make two equal stages from the net at x0 y0 to a buffer at x1 y1, with the
# middle buffer off the straight line, so that the pair spans length in all.
proc hub_pair { prefix input x0 y0 x1 y1 length side } {
  set run [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $run > $length } {
    utl::error FLW 775 "Clock hub $prefix lies [expr { $run / 1000.0 }] um away, beyond its span."
  }
  set middle_x [expr { ($x0 + $x1) / 2.0 }]
  set middle_y [expr { ($y0 + $y1) / 2.0 + $side * ($length - $run) / 2.0 }]
  set net [trunk_buffer ${prefix}_1 $middle_x $middle_y $input]
  return [trunk_buffer ${prefix}_2 $x1 $y1 $net]
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [box_center [$clock_port getBBox]] port_x port_y

# The hubs stand in the middle of each strip.
source $::env(PROJECT_ROOT)/flow/xbar_slice/column.tcl
lassign [slice_column_edges $block] column_left column_right
set east_x [expr { ($column_right + [$core xMax]) / 2 }]
set west_x [expr { ([$core xMin] + $column_left) / 2 }]
set hub_length [expr { $east_x - $trunk_x }]

# one node below each partition, at the middle of its channel or strip, and
# one in the north strip for the top's registers there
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
lappend nodes [list north "" "" [expr { [$core yMax] - round([dict get $strips north] * $dbu / 2.0) }]]
set nodes [lsort -integer -index 3 $nodes]

# The root stands midway between the farthest quadrant nodes. The quadrant
# chains all take the stage count of the farthest quadrant node, rounded up
# to even. The chains to the arbiter and north nodes run at about the same
# stage length, and the stages that they have beyond the quadrants' are
# taken off their pad stages. For the arbiter that matches its shorter own
# insertion. Stage and pad counts stay even, so that every chain ends on the
# trunk.
set low ""
set high ""
foreach node $nodes {
  if { [string match u_quadrant* [lindex $node 0]] } {
    set node_y [lindex $node 3]
    set low [expr { $low == "" ? $node_y : min($low, $node_y) }]
    set high [expr { $high == "" ? $node_y : max($high, $node_y) }]
  }
}
set root_y [expr { ($low + $high) / 2 }]
set root_net [trunk_buffer clktrunk_root $trunk_x $root_y $clock_net]
set quadrant_stages [expr { int(ceil(double($high - $root_y) / $stage_length)) }]
set quadrant_stages [expr { $quadrant_stages + $quadrant_stages % 2 }]
set quadrant_length [expr { double($high - $root_y) / $quadrant_stages }]

# Each strip's registers hang on four leaves of each node, at a half and one
# and a half band heights either side of it. A leaf outside the core is
# left out.
set band_height [expr { $::env(XBAR_CLOCK_BAND) * $dbu }]
set leaves {}
set ::slice_trunk_nodes {}
set index 0
foreach node $nodes {
  lassign $node name pin pin_x node_y
  set rise [expr { abs($node_y - $root_y) }]
  if { [string match u_quadrant* $name] } {
    set stages $quadrant_stages
    set length $quadrant_length
  } else {
    set extra [expr { 2 * round((double($rise) / $quadrant_length - $quadrant_stages) / 2.0) }]
    set stages [expr { max(2, $quadrant_stages + $extra) }]
    set length [expr { max($quadrant_length, double($rise) / $stages) }]
  }
  set node_pads [expr { $pad_stages - ($stages - $quadrant_stages) }]
  if { $node_pads < 0 || $node_pads % 2 } {
    utl::error FLW 776 "Clock node $name needs $node_pads pad stages."
  }
  set chain_net [trunk_chain clktrunk_$index $root_net $trunk_x $root_y $node_y $stages $length]
  set node_net [trunk_buffer clknode_$index [expr { $trunk_x + 1 * $dbu }] $node_y $chain_net]
  set tap_name ""
  if { $pin != "" } {
    set tap_net $node_net
    set tap_stages $::env(XBAR_CLOCK_TAP_STAGES)
    if { $name == "u_arbiter" } {
      incr tap_stages $::env(XBAR_CLOCK_ARBITER_TAP_EXTRA)
    }
    for { set stage 1 } { $stage <= $tap_stages } { incr stage } {
      set tap_net [trunk_buffer clktap_${index}_delay$stage $pin_x $node_y $tap_net]
    }
    set tap_net [trunk_buffer clktap_$index $pin_x $node_y $tap_net]
    $pin connect $tap_net
    set tap_name [$tap_net getName]
  }

  # pad stages swing into the strip and back, at the node's own stage length
  set side [expr { $node_y < $root_y ? 1 : -1 }]
  set pad_net $node_net
  for { set pad 1 } { $pad <= $node_pads } { incr pad } {
    set pad_x [expr { $pad % 2 ? $trunk_x - $length / 2.0 : $trunk_x }]
    set pad_y [expr { $pad % 2 ? $node_y + $side * $length / 2.0 : $node_y }]
    set pad_net [trunk_buffer clkpad_${index}_$pad $pad_x $pad_y $pad_net]
  }

  # The arbiter node's hubs lose half their leaves below the core, and its
  # bands came 30 to 40 ps ahead of the others at the tree step and up to
  # 90 ps ahead of the registers' mean in sign-off (route-15), so its hubs
  # sit behind delay buffers at the node.
  if { $name == "u_arbiter" } {
    for { set stage 1 } { $stage <= $::env(XBAR_CLOCK_ARBITER_NODE_DELAY) } { incr stage } {
      set pad_net [trunk_buffer clkpad_${index}_delay$stage $trunk_x $node_y $pad_net]
    }
  }

  # Both hubs span the run across the column, so the west one takes a
  # detour of the same length.
  set hubs [list \
    west [hub_pair clkhub_west_$index $pad_net $trunk_x $node_y $west_x $node_y $hub_length $side] $west_x \
    east [hub_pair clkhub_east_$index $pad_net $trunk_x $node_y $east_x $node_y $hub_length 0] $east_x]
  foreach {strip hub_net strip_x} $hubs {
    foreach offset {-1.5 -0.5 0.5 1.5} {
      set leaf_y [expr { $node_y + $offset * $band_height }]
      if { $leaf_y < [$core yMin] || $leaf_y > [$core yMax] } {
        continue
      }
      set leaf_net [trunk_buffer clkleaf_${strip}_${index}_[lsearch {-1.5 -0.5 0.5 1.5} $offset] $strip_x $leaf_y $hub_net]
      lappend leaves [list $strip $leaf_y $leaf_net $index]
    }
  }
  puts [format "Clock tree: %s node at %.1f um, %d chain stages of %.1f um, %d pad stages" \
    $name [expr { $node_y / double($dbu) }] $stages [expr { $length / double($dbu) }] $node_pads]
  lappend ::slice_trunk_nodes [list $name $node_y $tap_name {} [$node_net getName]]
  incr index
}

# Hang each register and clock gate on a branch of its nearest leaf on its
# side. Registers in the column's channels take the leaves of the nearer
# strip. A leaf's registers and its clock gates get separate branches, and
# the registers' branches sit behind a chain of as many delay stages as the
# clock gate and its own tree put in front of the gated registers.
set gate_stages $::env(XBAR_CLOCK_GATE_STAGES)
set groups {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [string match clktrunk_* [$inst getName]] } {
    continue
  }
  lassign [box_center [$inst getBBox]] x y
  set place [expr { $x < $column_left || $x > $column_right ? "strip" : "column" }]
  set strip [expr { abs($x - $west_x) <= abs($x - $east_x) ? "west" : "east" }]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_strip leaf_y leaf_net leaf_node
    if { $leaf_strip == $strip && ($best == "" || abs($y - $leaf_y) < $best_distance) } {
      set best $leaf
      set best_distance [expr { abs($y - $leaf_y) }]
    }
  }
  set kind [expr { [string match ICG* [[$inst getMaster] getName]] ? "gates" : "regs" }]
  dict lappend groups [list [[lindex $best 2] getName] [lindex $best 3] $place $kind] [list $iterm $x $y]
}

# Split a group of more than branch_sinks registers along its longer side,
# so that no branch grows a deeper tree than the others.
set branch_sinks $::env(XBAR_CLOCK_BRANCH_SINKS)
set split_groups {}
dict for {group sinks} $groups {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $sinks]
  set parts [expr { int(ceil(double([llength $sorted]) / $branch_sinks)) }]
  set size [expr { int(ceil(double([llength $sorted]) / $parts)) }]
  for { set part 0 } { $part < $parts } { incr part } {
    dict set split_groups [concat $group $part] [lrange $sorted [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]]
  }
}
set groups $split_groups

# Put each branch buffer at the centre of its sinks.
set node_branches [lrepeat [llength $::slice_trunk_nodes] {}]
set branch_count 0
dict for {group sinks} $groups {
  lassign $group leaf_name node_index place kind part
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink iterm x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set center_x [expr { $sum_x / [llength $sinks] }]
  set center_y [expr { $sum_y / [llength $sinks] }]
  set net [$block findNet $leaf_name]
  if { $kind == "regs" } {
    if { ![info exists delayed($leaf_name)] } {
      set leaf_box [[[$net getFirstOutput] getInst] getBBox]
      set delayed($leaf_name) $net
      for { set stage 1 } { $stage <= $gate_stages } { incr stage } {
        set delayed($leaf_name) [trunk_buffer ${leaf_name}_delay$stage [$leaf_box xMin] [$leaf_box yMin] $delayed($leaf_name)]
      }
    }
    set net $delayed($leaf_name)
  }
  set name clkband_[incr branch_count]_${place}_$kind
  set branch_net [trunk_buffer $name $center_x $center_y $net]
  foreach sink $sinks {
    [lindex $sink 0] connect $branch_net
  }
  lset node_branches $node_index [concat [lindex $node_branches $node_index] [list [$branch_net getName]]]
}

# Remove the leaves, splits and hubs that drive nothing.
set removed 1
set dropped 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![string match clk* [$inst getName]] || [[$inst getMaster] getName] != $::env(CTS_BUF_LIST) } {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr dropped
    }
  }
}
set kept {}
foreach node $::slice_trunk_nodes branches $node_branches {
  lappend kept [lreplace $node 3 3 $branches]
}
set ::slice_trunk_nodes $kept
set buffer_count 0
foreach inst [$block getInsts] {
  if { [string match clk* [$inst getName]] && [[$inst getMaster] getName] == $::env(CTS_BUF_LIST) } {
    incr buffer_count
  }
}
puts "Clock tree: $buffer_count core clock buffers to [llength $nodes] nodes and $branch_count branches, $dropped unused left out"

# The tree builder builds the branches and the clock gates' outputs, and
# leaves the chains, taps, pads, hubs and leaves as they are.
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

# Make a chain of stages buffers from the root net at port_x root_y, spread
# evenly along the run west to x, then up the strip to y, and return its
# output net.
proc ring_chain { prefix stages root_net port_x root_y x y } {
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
set ring_root_y [expr { [$core yMin] + 2 * $dbu }]
set ring_spacing [expr { 90 * $dbu }]
set ring_root [trunk_buffer clkring_root $ring_port_x $ring_root_y $ring_net]
set ring_trunk_x [expr { $trunk_x - 3 * $dbu }]
set longest 0
set partition_nodes [lsearch -all -inline -not -index 0 $nodes north]
foreach node $partition_nodes {
  set length [expr { abs($ring_trunk_x - $ring_port_x) + abs([lindex $node 3] - $ring_root_y) }]
  set longest [expr { max($longest, $length) }]
}
set stages [expr { max(1, int(ceil(double($longest) / $ring_spacing))) }]
set index 0
foreach node $partition_nodes {
  lassign $node name pin pin_x node_y
  set ring_pin [[$block findInst $name] findITerm ring_clk]
  lassign [box_center [$ring_pin getBBox]] ring_pin_x ring_pin_y
  set net [ring_chain clkringtrunk_$index $stages $ring_root $ring_port_x $ring_root_y $ring_trunk_x $node_y]
  $ring_pin connect [trunk_buffer clkringtap_$index $ring_pin_x $node_y $net]
  incr index
}
puts "Clock tree: ring clock chains to [llength $partition_nodes] partitions"

# Each of the top's own ring clock sinks (the ring stage's clock gate and
# register, and the ring-domain scan heads) gets a chain of its own, with the
# partitions' stage count, and a tap beside it behind delay stages that stand
# for a partition's own ring tree. One chain to the sinks' centre, whose end
# the tree builder buffered across the die, clocked them about 210 ps after
# the partitions' ring registers at SS and gave the scan heads 92 ps of clock
# slew at TT (route-15).
set index 0
foreach iterm $ring_sinks {
  lassign [$iterm getAvgXY] found sink_x sink_y
  set net [ring_chain clkringsink_$index $stages $ring_root $ring_port_x $ring_root_y $sink_x $sink_y]
  for { set stage 1 } { $stage <= $::env(XBAR_RING_SINK_STAGES) } { incr stage } {
    set net [trunk_buffer clkringsink_${index}_delay$stage $sink_x $sink_y $net]
  }
  $iterm connect $net
  incr index
}
puts "Clock tree: [llength $ring_sinks] ring clock sinks of the top, each on a chain of its own"

# The tree builder splits the net list at spaces and looks each name up as
# stored, so the names are joined without list quoting.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -obstruction_aware \
  -clk_nets [join $clock_nets " "]]
