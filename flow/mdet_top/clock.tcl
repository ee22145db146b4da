# Clock tree settings

# Tree wires are estimated on M5, whose resistance is far below the
# platform's clock wire value. Trunks may use M7 to cross the column.
set clock_wire_layer M5
set clock_routing_layers M4-M7

set clock_buffer_sizes {BUFx12f BUFx8 BUFx6f BUFx4f}
set clock_root_buffer BUFx12f
set clock_max_skew 25
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# Repair after the tree
set hold_margin 5
set setup_margin 0

# Options of the router's own for hold repair, read from the tool settings
set hold_repair_options {}
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

# Trunk of clk: its buffers stand in the gaps of the M7 strap pairs
# (clock_tree.tcl). Trunk segments longer than clock_trunk_segment um get
# repeaters, about 20 ps of wire at SS on M5. Delay buffers of one size
# balance the taps' trees, each worth about clock_pad_step ps at SS.
set clock_trunk_segment 90.0
set clock_pad_buffer BUFx4f
set clock_pad_step 20.0
set clock_pad_limit 60
# A branch is padded while it is this much (ps) behind the latest of its
# zone. Above half of the largest delay of one pad (40 ps at SS ahead of a
# trunk buffer), so that a pad cannot overshoot into a new gap as large: at
# 15 ps the zones did not settle within 40 rounds.
set clock_pad_tolerance 22.0

# Input slew (ps) at which the partition view's clock tree path is read
set clock_view_slew 30.0
