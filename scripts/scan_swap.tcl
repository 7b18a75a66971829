# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_cell SDFHx1
puts "Scan replacement: every plain flop becomes $scan_cell"

# collect the plain flops
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix] } {
    lappend flops [list $inst $suffix]
  }
}

# Replace an instance by a new one of the same name on another master, with
# the same signal connections, because odb swaps masters only between cells
# with the same pins.
proc replace_master { inst master } {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  return $replacement
}

# swap each flop
set swapped 0
foreach entry $flops {
  lassign $entry inst suffix
  set master [$db findMaster ${scan_cell}_$suffix]
  if { $master == "NULL" } {
    utl::error FLW 701 "No master ${scan_cell}_$suffix for [$inst getName]."
  }
  replace_master $inst $master
  incr swapped
}
puts "Scan replacement: $swapped flops swapped to $scan_cell"

# Refuse sequential cells that have no scan twin here.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|ASYNC_DFF|SDFL)} $master_name] } {
    utl::error FLW 702 "[$inst getName] ($master_name) has no scan replacement."
  }
}
