# Partition power grid

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's
# supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4, tied to denser M5 straps over each SRAM
set block [ord::get_db_block]
set sram_masters {}
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
    dict set columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
if { [llength $sram_masters] > 0 } {
  # The halo is 0.3 um below and 0.4 um above each SRAM. At 0.5 um pdngen
  # drops the rail vias of the core straps next to each SRAM end (PDN-0195),
  # and at 0.3 um above it drops SRAM vias to M6 instead.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo {0.5 0.3 0.5 0.4}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

  # strap pair in each SRAM channel that the core straps miss
  # The SRAM grid's halo takes out the core straps next to each SRAM, so a
  # channel narrower than the strap pitch can be left without one, and its
  # rows then draw their current along the rails from the next channel.
  set dbu [$block getDbUnitsPerMicron]
  set core_west [[$block getCoreArea] xMin]
  set pair_width [expr { 2 * $strap_width + $strap_spacing }]
  set edges [lsort -integer [dict keys $columns]]
  foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    set channel_west [expr { ([dict get $columns $west] - $core_west) / double($dbu) + 0.5 }]
    set channel_east [expr { ($east - $core_west) / double($dbu) - 0.5 }]
    set first [expr { $strap_offset + $strap_pitch * ceil(($channel_west - $strap_offset) / $strap_pitch) }]
    if { $first + $pair_width <= $channel_east } {
      continue
    }
    set offset [expr { ($channel_west + $channel_east - $pair_width) / 2 }]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
      -offset $offset -number_of_straps 1
    puts "Grid: strap pair at [format %.3f $offset] um in the SRAM channel without a core strap"
  }
}
