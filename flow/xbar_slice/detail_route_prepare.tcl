# Slice routing range

# Global routing ran to the supply layer above M7 at no capacity. Detailed
# routing takes the range from the stored settings, so it is set back here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
