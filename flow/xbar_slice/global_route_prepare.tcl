# Slice routing resources

source $::env(PROJECT_ROOT)/flow/common/global_route_prepare.tcl
source $::env(PROJECT_ROOT)/flow/xbar_slice/crossings.tcl

# The global router takes a layer that is blocked below by a partition and
# lies at the top of the routing range as blocked above too, so it gave M7 no
# capacity over the partitions and ran every row-crossing net through the
# strips and channels. With the supply layer above in the range at no
# capacity, M7 over the partitions is open and M8 still carries no signal.
# Detailed routing keeps its own top layer.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layer [[$tech findRoutingLayer [expr { $top_level + 1 }]] getName]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$supply_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $supply_layer 1.0
