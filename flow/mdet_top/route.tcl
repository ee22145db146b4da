# Routing settings

# Global routing capacity kept back for detailed routing, by layer. M1 holds
# only the cells' pins and rails. The partition's values (0.30 on M2 to 0.10
# on M6) left an overflow of 40 at the Gram and RE pins and along the
# partitions' east edges, where the bands are only 19.44 um wide, so the top
# keeps back less.
set layer_adjustments {M2 0.10 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# Detailed routing
set route_bottom_layer M2
set route_top_layer M7
set route_time_limit 3600

# Fill
set filler_masters {FILLER FILLERxp5}
