# Drop the arbiter's hold exception for its ring-to-core transfers
/^set_false_path -hold -from \[get_clocks ring_clk\] -to \[get_clocks core_clk\]/d
