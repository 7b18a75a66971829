# Parasitics and derates

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only supply. The platform gives them no resistance, which
# stops the drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# Clock wires run on M5, which has about a third of the resistance the platform
# assumes for clock nets.
set_wire_rc -clock -layer M5

# apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty is typical only, so its delays carry a wider derate. Its
# setup and hold checks keep their library values, as in the constraints,
# because a derated check hid a hold miss at the SRAM write data.
set sram_cells [get_lib_cells -quiet */fakeregfile_*]
if { [llength $sram_cells] > 0 } {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}
