# Set-up before global routing: layer capacities, layers, padding and regions

# Capacity kept back on each layer for detailed routing. met1 is mostly taken
# by pins and rails, so it gets the largest share.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_REPO)/flow/hooks/detail_place_setup.tcl
