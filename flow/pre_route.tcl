# Before global routing

# Keep clock nets on M5 and M6
set_routing_layers -signal M2-M7 -clock M5-M6
