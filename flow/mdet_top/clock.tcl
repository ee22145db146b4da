# Clock tree settings, read by the top's clock tree stage once it exists

# Tree wires are estimated on M5, whose resistance is far below the
# platform's clock wire value. Trunks may use M7 to cross the column.
set clock_wire_layer M5
set clock_routing_layers M4-M7

set clock_buffer_sizes {BUFx12f BUFx8 BUFx6f BUFx4f}
set clock_root_buffer BUFx12f
set clock_max_skew 25
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# The top has no SRAMs of its own. The partitions' clock pins are sinks
# whose insertion delay comes from the partition's timing view.
set clock_tree_macro_masters {}

