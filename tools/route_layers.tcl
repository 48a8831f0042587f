# The router's own layer range for the nets in ::route_nets
set_net_routing -layers $::route_layers $::route_nets
