# Partition settings, by stage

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

# Timing
set derate 0.05
set macro_derate 0.10

# Outline
set target_utilization 0.53
set aspect_ratio 1.5
set row_height 0.27
set height_base 1.08
set height_step 2.16
set width_step 0.432
# The outline frozen at two columns (specification, RTL freeze). The
# floorplan still derives the outline from the synthesized area and reports
# it, but lays out the frozen one, so that a change of synthesis after the
# freeze (a change of the SDC moved the derived width by one step, 0.432 um,
# in run S8g) cannot move the pins that the top is built around.
set frozen_outline {189.648 126.360}

# Rows kept off the south and north edges, two rows each
set edge_row_margin 0.54

# Macros
set bank_master fakeram_256x128
set re_buffer_master fakeram7_64x256
set macro_masters [list $bank_master $re_buffer_master]
set macro_halo 2.0
set pin_edge_keepout 5.0
set input_band_width 18.0
set bank_channel 12.0
set re_buffer_gap 4.0

# Pins
set side_pin_layer M4
set edge_pin_layer M5
set west_pins {gram_* re_*}
set east_pins {det_*}
set south_pins {ring_in_* scan_in*}
set north_pins {ring_out_* scan_out*}
set clock_pins {clk rst_n ring_clk ring_rst_n scan_en scan_mode}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Taps
set tap_distance 25

# Scan
set scan_clocks {clk clk clk clk clk clk clk clk ring_clk}
set asynchronous_inputs {rst_n ring_rst_n}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set max_scan_enable_fanout 64

# Placement
set placement_density 0.62
