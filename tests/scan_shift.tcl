# Scan chain trace and netlist

set level $::env(SCAN_LEVEL)
set work $::env(SCAN_WORK)
set errors 0

proc chain_error { message } {
  global errors
  incr errors
  if { $errors <= 40 } {
    puts "scan-shift: ERROR $message"
  }
}

# Follow a net back through buffers and inverters to its source. Returns the
# source (a port name, or an instance and pin) and the inversions on the way.
proc scan_source { net } {
  set inversions 0
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return [list none "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^INV} $master] } {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list none "" $inversions]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc describe { source } {
  lassign $source kind name
  if { $kind == "none" } {
    return "nothing"
  }
  return $name
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "scan-shift: $level read from $::env(SCAN_DB)"

# apply a faulty edit from the test cases
if { [info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) != "" } {
  puts "scan-shift: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# read the chain list
set chains {}
set chain_clock {}
set record [open $::env(SCAN_CHAINS)]
gets $record header
if { $header != "chain\tposition\tclock\tinstance" } {
  utl::error FLW 901 "$::env(SCAN_CHAINS) does not start with the chain list header."
}
while { [gets $record line] >= 0 } {
  if { $line == "" } {
    continue
  }
  lassign [split $line "\t"] chain position clock name
  set listed 0
  if { [dict exists $chains $chain] } {
    set listed [llength [dict get $chains $chain]]
  }
  if { $listed != $position } {
    utl::error FLW 902 "Chain $chain lists position $position out of order."
  }
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $record
puts "scan-shift: [dict size $chains] chains in the chain list"

# find every flop and latch
set flops {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    if { [$block findBTerm "scan_in\[0\]"] != "NULL" && [$inst findITerm "scan_in\[0\]"] != "NULL" } {
      lappend partitions $inst
    }
    continue
  }
  if { [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]] } {
    dict set flops [$inst getName] 0
  }
}
puts "scan-shift: [dict size $flops] flops, [llength $partitions] partitions"

set scan_enable [$block findBTerm scan_en]
set table [open $work/chains.txt w]

# trace each chain from its scan input to its scan output
dict for {chain names} $chains {
  set length [llength $names]
  set clock [dict get $chain_clock $chain]
  set inversions 0
  set expected "scan_in\[$chain\]"
  set previous ""
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      chain_error "chain $chain position $position: no instance $name"
      incr position
      continue
    }
    if { ![dict exists $flops $name] } {
      chain_error "chain $chain position $position: $name is not a flop"
    } elseif { [dict get $flops $name] } {
      chain_error "chain $chain position $position: $name is on a chain already"
    }
    dict set flops $name 1

    lassign [scan_source [[$inst findITerm SI] getNet]] kind source count
    incr inversions $count
    if { $source != $expected } {
      chain_error "chain $chain position $position: SI of $name comes from [describe [list $kind $source]], not from $expected"
    }
    if { [lindex [scan_source [[$inst findITerm SE] getNet]] 1] != "scan_en" } {
      chain_error "chain $chain position $position: SE of $name is not on scan_en"
    }
    set flop_clock [clock_source [$inst findITerm CLK]]
    if { $flop_clock != $clock } {
      chain_error "chain $chain position $position: $name is clocked from '$flop_clock', not $clock"
    }

    # each scan flop drives its successor from the inverting output
    incr inversions
    set expected "$name/QN"
    incr position
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  lassign [scan_source [$output getNet]] kind source count
  incr inversions $count
  if { $source != $expected } {
    chain_error "chain $chain: scan_out\[$chain\] comes from [describe [list $kind $source]], not from $expected"
  }
  puts $table "$chain $length [expr { $inversions % 2 }] $clock"
  puts [format "scan-shift: chain %2d  %-8s %4d flops  %4d inversions" $chain $clock $length $inversions]
}

# Partition scan pins at the top come from the top's ports. Each quadrant
# chain passes one scan head register of the top on its way in, a plain flop
# clocked as the chain is (chain 9 of a quadrant on ring_clk, the others on
# core_clk); the arbiter's chains are wired straight.
set bases {u_quadrant_in0_out0 0 u_quadrant_in1_out0 10 u_quadrant_in1_out1 20 u_quadrant_in0_out1 30 u_arbiter 40}
foreach inst $partitions {
  set name [$inst getName]
  if { ![dict exists $bases $name] } {
    chain_error "partition $name has no scan pins assigned at the top"
    continue
  }
  set base [dict get $bases $name]
  set quadrant [string match u_quadrant* $name]
  for { set j 0 } { [$inst findITerm "scan_in\[$j\]"] != "NULL" } { incr j } {
    set port [expr { $base + $j }]
    lassign [scan_source [[$inst findITerm "scan_in\[$j\]"] getNet]] kind source count_in
    set heads 0
    if { $quadrant } {
      if { $kind != "pin" || ![regexp {^(.*)/QN$} $source -> head_name] } {
        chain_error "chain $port: $name/scan_in\[$j\] comes from [describe [list $kind $source]], not from a scan head register"
        continue
      }
      set head [$block findInst $head_name]
      if { ![dict exists $flops $head_name] || ![string match DFFHQN* [[$head getMaster] getName]] } {
        chain_error "chain $port: the scan head $head_name is not a plain flop"
        continue
      }
      if { [dict get $flops $head_name] } {
        chain_error "chain $port: the scan head $head_name is on a chain already"
      }
      dict set flops $head_name 1
      set head_clock [expr { $j == 9 ? "ring_clk" : "core_clk" }]
      if { [clock_source [$head findITerm CLK]] != $head_clock } {
        chain_error "chain $port: the scan head $head_name is clocked from '[clock_source [$head findITerm CLK]]', not $head_clock"
      }
      lassign [scan_source [[$head findITerm D] getNet]] kind source count_head
      set count_in [expr { $count_in + $count_head + 1 }]
      set heads 1
    }
    if { $source != "scan_in\[$port\]" } {
      chain_error "chain $port: $name/scan_in\[$j\] comes from [describe [list $kind $source]], not from scan_in\[$port\]"
    }
    lassign [scan_source [[$block findBTerm "scan_out\[$port\]"] getNet]] kind source count_out
    if { $source != "$name/scan_out\[$j\]" } {
      chain_error "chain $port: scan_out\[$port\] comes from [describe [list $kind $source]], not from $name/scan_out\[$j\]"
    }
    if { [dict exists $chains $port] } {
      chain_error "chain $port is listed for both the top and $name"
    }
    puts $table "$port $heads [expr { ($count_in + $count_out) % 2 }] $name"
    puts [format "scan-shift: chain %2d  pins of %s scan_in\[%d\] and scan_out\[%d\], %d head flops, %d inversions" \
      $port $name $j $j $heads [expr { $count_in + $count_out }]]
  }
}
close $table

# Model each partition as its scan pins alone, each scan_in wired to its scan_out.
set models [open $work/partitions.v w]
set written {}
foreach inst $partitions {
  set master [$inst getMaster]
  if { [dict exists $written [$master getName]] } {
    continue
  }
  dict set written [$master getName] 1
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "POWER" || [$mterm getSigType] == "GROUND" } {
      continue
    }
    set bit -1
    if { ![regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base bit] } {
      set base [$mterm getName]
    }
    if { ![dict exists $widths $base] || [dict get $widths $base] < $bit } {
      dict set widths $base $bit
    }
    dict set directions $base [expr { [$mterm getIoType] == "OUTPUT" ? "output" : "input" }]
  }
  puts $models "module [$master getName] ([join [dict keys $widths] {, }]);"
  dict for {base top_bit} $widths {
    if { $top_bit < 0 } {
      puts $models "  [dict get $directions $base] $base;"
    } else {
      puts $models "  [dict get $directions $base] \[$top_bit:0\] $base;"
    }
  }
  puts $models "  assign scan_out = scan_in;"
  puts $models "endmodule"
}
close $models

# report flops that no chain reaches
set missing 0
dict for {name listed} $flops {
  if { !$listed } {
    incr missing
    chain_error "flop $name is on no chain"
  }
}
puts "scan-shift: $missing flops on no chain"

# Leave out cells without signal pins, which have no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}

# Rename instances that share a net's name, which Verilator refuses. Only the
# written netlist sees the new names.
set renamed 0
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "scan-shift: $renamed instances renamed for the simulator"
write_verilog -remove_cells $physical $work/netlist.v

# list the masters that the netlist needs
set masters [open $work/masters.txt w]
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
foreach master [lsort [dict keys $used]] {
  if { [lsearch -exact $physical $master] < 0 } {
    puts $masters $master
  }
}
close $masters

puts "scan-shift: $errors structural errors"
if { $errors > 0 } {
  puts "scan-shift: STRUCTURE FAIL"
} else {
  puts "scan-shift: STRUCTURE PASS"
}
