# mdet_part, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mdet_part.sdc: unknown mode $mode"
}

# Port budgets
#
# In function mode every stream port meets a register of the top's spine,
# which stands beside the column of partitions. An input therefore arrives
# after the spine flop's clock-to-output (93 ps for DFFHQNx2 at SS with 2.5 fF),
# some tens of um of wire (about 8 fF and 5 ps for 40 um) and two BUFx4
# repeaters (65 ps and 46 ps), which is 209 ps, or 220 ps with the late derate.
# The earliest arrival is the clock-to-output at FF alone (41 ps), rounded
# down. An output leaves the same wire and repeaters (116 ps) and the spine
# flop's setup (10 ps) to the top, which is 140 ps with the derate. Its hold
# is covered by the repeater at FF (20 ps against 7 ps), so -min is 0.
# Ring and scan ports may run straight from one partition to the next. Each
# side of such a link takes 3000 ps of the ring period and 4000 ps of the
# shift period, and the rest is left to the wire between them.
set gram_input_max   220
set gram_input_min    40
set gram_output_max  140
set gram_output_min    0
set re_input_max     220
set re_input_min      40
set re_output_max    140
set re_output_min      0
set det_input_max    220
set det_input_min     40
set det_output_max   140
set det_output_min     0
set ring_input_max  3000
set ring_output_max 3000
set shift_input_max  4000
set shift_output_max 4000

set clock_period(func,clk)       904
set clock_period(func,ring_clk) 8000
set clock_period(shift,clk)      10000
set clock_period(shift,ring_clk) 10000

# Clocks
create_clock -name clk -period $clock_period($mode,clk) [get_ports clk]
create_clock -name ring_clk -period $clock_period($mode,ring_clk) [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their own delays get 10% either way.
foreach macro {fakeram_256x128 fakeram7_64x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test controls
if {$mode eq "func"} {
    # Function mode holds the scan multiplexers on their data inputs
    set_case_analysis 0 [get_ports scan_en]
    # and keeps the reset synchronizers in the path.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Shift mode selects the chain inputs.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode stays on throughout a test, so the pins drive the resets.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
#
# A flow that writes timing views sets skip_clock_driver, because a view would
# otherwise carry the clock port's driver into every arc.
set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]
if {![info exists ::skip_clock_driver] || !$::skip_clock_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Port lists
set gram_inputs  [get_ports {gram_valid gram_data gram_grp gram_beat gram_slot}]
set gram_outputs [get_ports gram_ready]
set re_inputs    [get_ports {re_valid re_mark re_data re_grp re_sc re_sym re_slot}]
set re_outputs   [get_ports re_ready]
set det_inputs   [get_ports det_ready]
set det_outputs  [get_ports {det_valid det_data det_sinr det_sc det_sym det_slot}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in  [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]
set core_controls [get_ports {rst_n scan_en scan_mode}]
set ring_controls [get_ports ring_rst_n]

# Port delays
if {$mode eq "func"} {
    set_input_delay {*}$core_clock -max $gram_input_max $gram_inputs
    set_input_delay {*}$core_clock -min $gram_input_min $gram_inputs
    set_output_delay {*}$core_clock -max $gram_output_max $gram_outputs
    set_output_delay {*}$core_clock -min $gram_output_min $gram_outputs
    set_input_delay {*}$core_clock -max $re_input_max $re_inputs
    set_input_delay {*}$core_clock -min $re_input_min $re_inputs
    set_output_delay {*}$core_clock -max $re_output_max $re_outputs
    set_output_delay {*}$core_clock -min $re_output_min $re_outputs
    set_input_delay {*}$core_clock -max $det_input_max $det_inputs
    set_input_delay {*}$core_clock -min $det_input_min $det_inputs
    set_output_delay {*}$core_clock -max $det_output_max $det_outputs
    set_output_delay {*}$core_clock -min $det_output_min $det_outputs
    set_input_delay {*}$ring_clock -max $ring_input_max $ring_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_inputs
    set_output_delay {*}$ring_clock -max $ring_output_max $ring_outputs
    set_output_delay {*}$ring_clock -min 0 $ring_outputs

    # The chains carry no data in function mode, but their links from one
    # level or instance to the next stay timed: each side takes half the
    # period of its clock.
    set_input_delay {*}$core_clock -max 450 $core_scan_in
    set_input_delay {*}$core_clock -min 0 $core_scan_in
    set_output_delay {*}$core_clock -max 450 $core_scan_out
    set_output_delay {*}$core_clock -min 0 $core_scan_out
    set_input_delay {*}$ring_clock -max 4000 $ring_scan_in
    set_input_delay {*}$ring_clock -min 0 $ring_scan_in
    set_output_delay {*}$ring_clock -max 4000 $ring_scan_out
    set_output_delay {*}$ring_clock -min 0 $ring_scan_out

    # Resets and test controls
    set_input_delay {*}$core_clock 0 $core_controls
    set_input_delay {*}$ring_clock 0 $ring_controls
} else {
    set core_inputs [concat $gram_inputs $re_inputs $det_inputs $core_scan_in $core_controls]
    set core_outputs [concat $gram_outputs $re_outputs $det_outputs $core_scan_out]
    set ring_side_inputs [concat $ring_inputs $ring_scan_in $ring_controls]
    set ring_side_outputs [concat $ring_outputs $ring_scan_out]
    set_input_delay {*}$core_clock -max $shift_input_max $core_inputs
    set_input_delay {*}$core_clock -min 0 $core_inputs
    set_output_delay {*}$core_clock -max $shift_output_max $core_outputs
    set_output_delay {*}$core_clock -min 0 $core_outputs
    set_input_delay {*}$ring_clock -max $shift_input_max $ring_side_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_side_inputs
    set_output_delay {*}$ring_clock -max $shift_output_max $ring_side_outputs
    set_output_delay {*}$ring_clock -min 0 $ring_side_outputs
}

# Crossings
#
# The ring registers reach the core only through two-flop synchronizers, and
# core values return under a request and acknowledge handshake. Each crossing
# is bounded by the faster period, so that a synchronizer sees a new value
# within one of its cycles. The clocks are unrelated, so no hold check applies.
set crossing_bound [expr {min($clock_period($mode,clk), $clock_period($mode,ring_clk))}]

# Settings into the synchronizers of the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core data and acknowledge into the ring domain
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
#
# Both resets are asynchronous at the pins and enter through reset_sync (or,
# in test mode, drive the synchronous resets directly). They are bounded like
# a crossing and have no hold check.

# Core reset pin, bounded by the faster period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# Asynchronous pin, no hold
set_false_path -hold -from [get_ports rst_n]
# Ring reset pin, bounded by the faster period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports ring_rst_n]
# Asynchronous pin, no hold
set_false_path -hold -from [get_ports ring_rst_n]
