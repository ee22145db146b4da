# Routing settings

# Global routing capacity kept back for detailed routing, by layer. The
# crowded cells after the tree lie along the SRAMs' pin edges, where wires
# leave the M4 pins and turn on M3 and M5, and below that on M2 over the
# rails, while each layer is only 10 to 21% used overall. The lower layers
# therefore keep the most in hand. M5 and M6 keep a little more than the
# overall use needs, because the wires that leave the RE buffer's pin edge
# climb to them and shorted there once the edge rows had gone.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.15 M5 0.20 M6 0.15}

# Detailed routing. The router starts at M2, because with M1 open it laid M1
# jogs across the cells' short pin stubs and so widened M1 around their V0
# cuts, which the kit's DRC deck rejects (V0.M1.AUX.3).
set route_bottom_layer M2
set route_top_layer M6

# Fill
set filler_masters {FILLER FILLERxp5}
