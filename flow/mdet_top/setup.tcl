# Top settings, by stage

# Platform
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t
set slow_library_patterns {
  asap7sc7p5t_AO_VT_SS_nldm_*.lib.gz
  asap7sc7p5t_INVBUF_VT_SS_nldm_*.lib.gz
  asap7sc7p5t_OA_VT_SS_nldm_*.lib.gz
  asap7sc7p5t_SIMPLE_VT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_VT_SS_nldm_*.lib
}
set dont_use_patterns {*x1p* *xp* SDF* ICG* DFFHQx4 DFFLQx4 DFFASRHQNx1}

# The SRAMs sit inside the partitions, so the top reads no platform macro
set macro_masters {}

# Timing
set derate 0.05
set macro_derate 0.10

# Partitions
set part_master mdet_part
set part_count 8
set planned_part_outline {189.648 126.360}
set part_channel 5.40
set instance_grid 2.16
set channel_base 1.08
set channel_limit 12.0

# Outline
set south_margin 10.80
set north_margin 11.88
set core_inset 0.54
set band_halo 1.08

# Height over which each ingress stage's registers are spread, centred on
# the channel of its pair. The pair's Gram pins lie within 65 um of the
# channel and its RE pins 65 to 130 um from it, on either side.
set stage_spread 140.0
set channel_halo 2.70
set pin_corner 1.0

# Pins
set side_pin_layer M4
set edge_pin_layers {M5 M3}
set edge_pin_step 2
set south_band_pins {gram_* re_*}
set north_band_pins {det_*}
set south_column_pins {ring_in_* scan_in*}
set north_column_pins {ring_out_* scan_out*}
set column_pin_span 10.0
set west_pins {clk rst_n ring_clk ring_rst_n scan_en scan_mode}

# Routing
# Signals may use M1 to M7, but M1 is left to the cells' own pins and rails,
# as in the partition
set signal_layers M2-M7
set clock_layers M4-M7

# Power
set rail_width 0.018
set strap_layer M7
set strap_width 0.544
set strap_spacing 1.056
set strap_pitch 10.80
set strap_offset 2.0
# M8 and M9 carry no signals, so their mesh is dense: pairs every 8 um at
# the layers' 2 um maximum width. Pairs every 40 um, under the bump rows and
# columns alone, dropped 3.8% (VDD) and 4.7% (VSS) over the whole top.
set mesh_width 2.0
set mesh_spacing 2.0
set mesh_pitch 8.0
set bump_pitch 40.0
set bump_pad 16.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Taps
set tap_distance 25

# Scan
# Chains 0 to 7 are on clk and chain 8 on ring_clk. Each chain passes the
# instances first, and the top's own flops follow u_part7's scan_out of the
# same index.
set scan_clocks {clk clk clk clk clk clk clk clk ring_clk}
set asynchronous_inputs {rst_n ring_rst_n}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# The scan enable's tree is judged by its widest net. The guard tells a tree
# from a single net of thousands of loads: with the ingress stages placed
# beside their pairs, repair_design's clusters reach 67 loads.
set max_scan_enable_fanout 72

# Placement
# The bands are about a tenth full, so the target density sets how far the
# spines spread along the column. A target of 0.35 spread the ring node's
# counters and the core reset's buffers over hundreds of um and lost about
# 300 ps of setup.
set placement_density 0.6

# The egress cells packed against the partitions' det pins at up to 95 %
# in 2 x 4 um windows, and the router ran out of vertical tracks there. The
# band's first 8.64 um east of the column is held to 40 %.
set egress_edge_width 8.64
set egress_edge_density 40
