# Slice B0 database

# Read the A0 slice's routed layout onto the B0 partitions' abstracts. The
# slice's own cells and wires stay A0's, and only the partitions' metal differs.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(XBAR_B0_LEFS) {
  read_lef $lef
}
read_def $::env(XBAR_A0_DEF)

# count the partitions
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr partitions
  }
}
puts "B0 database: $partitions partitions on the B0 abstracts, [llength [$block getInsts]] instances"
write_db $::env(RESULTS_DIR)/6_final.odb
