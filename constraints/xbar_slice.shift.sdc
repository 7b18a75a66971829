# Slice constraints, scan shift

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Hold scan_en high, so that every flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# The partitions' timing views give their pins no slew limit, so the library's
# 320 ps is set on the whole design, and repair holds the nets into the
# partitions to it too.
set_max_transition 320 [current_design]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# core clock ports, 40% of the shift period
set outside [at_mean_arrival core_clk]

# ingress and egress
set_input_delay {*}$outside -max 4000 [get_ports {ingress_*}]
set_input_delay {*}$outside -min 0 [get_ports {ingress_*}]
set_output_delay {*}$outside -max 4000 [get_ports {egress_*}]
set_output_delay {*}$outside -min 0 [get_ports {egress_*}]

# requests and grants
set_input_delay {*}$outside -max 4000 [get_ports {request_*}]
set_input_delay {*}$outside -min 0 [get_ports {request_*}]
set_output_delay {*}$outside -max 4000 [get_ports {grant_*}]
set_output_delay {*}$outside -min 0 [get_ports {grant_*}]

# core reset
set_input_delay {*}$outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# core scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 57} {incr chain} {
  if {$chain ni {9 19 29 39 47 56}} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# ring clock ports, 40% of the period
set outside [at_mean_arrival ring_clk]

# ring messages
set_input_delay {*}$outside -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_*}]

# ring reset
set_input_delay {*}$outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$outside -min 0 [get_ports ring_rst_n]

# ring scan chains, the last of each partition's and the top's own
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[9] scan_in[19] scan_in[29] scan_in[39] scan_in[47] scan_in[56]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[9] scan_in[19] scan_in[29] scan_in[39] scan_in[47] scan_in[56]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[9] scan_out[19] scan_out[29] scan_out[39] scan_out[47] scan_out[56]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[9] scan_out[19] scan_out[29] scan_out[39] scan_out[47] scan_out[56]}]
