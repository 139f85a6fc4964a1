# Before global routing

# Keep clock nets on M5 to M7
# With M5 and M6 alone, clock nets detoured around the congested channels of
# the dictionary row, while M7 carried 3% of its capacity (full-12).
set_routing_layers -signal M2-M7 -clock M5-M7
