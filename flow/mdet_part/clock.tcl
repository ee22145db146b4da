# Clock tree settings

# Tree wires are estimated on M5, whose resistance is far below the
# platform's clock wire value
set clock_wire_layer M5
set clock_routing_layers M4-M6

# Buffers, largest first, in the flops' flavour
set clock_buffer_sizes {BUFx12f BUFx8 BUFx6f BUFx4f}
set clock_root_buffer BUFx12f
set clock_max_skew 25
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# The SRAMs' clock pins are taken off the macro tree and hung on the
# register tree, so that each bank is clocked with the flops around it
set clock_tree_macro_masters $macro_masters
set clock_tree_macro_pin clk
set clock_tree_macro_clock clk

# Repair after the tree
set hold_margin 5
set setup_margin 0
