# mdet_top, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mdet_top.sdc: unknown mode $mode"
}

# Port budgets
#
# The specification's limits for the chip's pins. Every input may change from
# 0 ps after the clock, so -min is 0.
set gram_budget  452
set re_budget    407
set det_budget   362
set ring_budget 4000
set shift_budget 5000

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
# They lie inside the partitions, which the top sees by the partition's own
# views, so the derate applies only where a flat run loads them.
foreach macro {fakeram_256x128 fakeram7_64x256} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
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

# The budgets count from the layout's mean clock arrival. A flat run, which
# also loads the partitions' registers, names a register of the top's own in
# port_reference_pin, so that it counts from the same arrival as the top's
# sign-off and not from a mean over the partitions' earlier registers.
source /opt/signoff/sdc.tcl
foreach {name clock} {core_clock clk ring_clock ring_clk} {
    if {[info exists ::port_reference_pin($clock)]} {
        set $name [list -clock $clock -reference_pin [get_pins $::port_reference_pin($clock)]]
    } else {
        set $name [at_mean_arrival $clock]
    }
}

# Port lists
set gram_inputs  [get_ports {gram_valid gram_data gram_grp gram_beat gram_slot}]
set gram_outputs [get_ports gram_ready]
set re_inputs    [get_ports {re_valid re_data re_sc re_sym re_slot}]
set re_outputs   [get_ports re_ready]
set det_inputs   [get_ports det_ready]
set det_outputs  [get_ports {det_valid det_data det_sinr det_sc det_sym det_slot}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_in  [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]
set core_controls [get_ports {scan_en scan_mode}]
set core_reset_input [get_ports rst_n]
set ring_reset_input [get_ports ring_rst_n]

# Port delays
if {$mode eq "func"} {
    set_input_delay {*}$core_clock -max $gram_budget $gram_inputs
    set_input_delay {*}$core_clock -min 0 $gram_inputs
    set_output_delay {*}$core_clock -max $gram_budget $gram_outputs
    set_output_delay {*}$core_clock -min 0 $gram_outputs
    set_input_delay {*}$core_clock -max $re_budget $re_inputs
    set_input_delay {*}$core_clock -min 0 $re_inputs
    set_output_delay {*}$core_clock -max $re_budget $re_outputs
    set_output_delay {*}$core_clock -min 0 $re_outputs
    set_input_delay {*}$core_clock -max $det_budget $det_inputs
    set_input_delay {*}$core_clock -min 0 $det_inputs
    set_output_delay {*}$core_clock -max $det_budget $det_outputs
    set_output_delay {*}$core_clock -min 0 $det_outputs
    set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_inputs
    set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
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

    # Test controls
    set_input_delay {*}$core_clock 0 $core_controls
} else {
    set core_inputs [concat $gram_inputs $re_inputs $det_inputs $core_scan_in $core_controls]
    set core_outputs [concat $gram_outputs $re_outputs $det_outputs $core_scan_out]
    set ring_side_inputs [concat $ring_inputs $ring_scan_in]
    set ring_side_outputs [concat $ring_outputs $ring_scan_out]
    set_input_delay {*}$core_clock -max $shift_budget $core_inputs
    set_input_delay {*}$core_clock -min 0 $core_inputs
    set_output_delay {*}$core_clock -max $shift_budget $core_outputs
    set_output_delay {*}$core_clock -min 0 $core_outputs
    set_input_delay {*}$ring_clock -max $shift_budget $ring_side_inputs
    set_input_delay {*}$ring_clock -min 0 $ring_side_inputs
    set_output_delay {*}$ring_clock -max $shift_budget $ring_side_outputs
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
# a crossing and have no hold check. The bound leaves out the clock latency at
# the capturing register, so the input delay counts from the ideal clock edge
# and not from the mean arrival at the registers. Counted from the mean
# arrival, the top's clock latency of about 800 ps would land in the arrival
# and not in the requirement, and the bound would no longer measure the
# reset's own wire and logic against the period.
set reset_delay(func)  0
set reset_delay(shift) $shift_budget
set_input_delay -clock clk -max $reset_delay($mode) $core_reset_input
set_input_delay -clock clk -min 0 $core_reset_input
set_input_delay -clock ring_clk -max $reset_delay($mode) $ring_reset_input
set_input_delay -clock ring_clk -min 0 $ring_reset_input

# Core reset pin, its own wire and logic within the faster period
set_max_delay -ignore_clock_latency $crossing_bound -from $core_reset_input
# Asynchronous pin, no hold
set_false_path -hold -from $core_reset_input
# Ring reset pin, its own wire and logic within the faster period
set_max_delay -ignore_clock_latency $crossing_bound -from $ring_reset_input
# Asynchronous pin, no hold
set_false_path -hold -from $ring_reset_input

# Reset pins of the instances
#
# A partition's view folds its clock insertion into the setup time of its
# reset pins (about -155 ps for rst_n at SS), and the bounds above leave clock
# latency out, so they cannot take it back out. The top's part of each reset
# path is therefore bounded by the period less the insertion of the
# partition's SS view (254 ps on clk and 128 ps on ring_clk in run S6). Flat
# timing of both levels found rst_n 27.7 ps late at u_part0 where the top
# alone read some 150 ps to spare (run F5). Where the partitions are linked
# as netlists, as in a flat run, the bounds above time the whole path.
if {[llength [get_lib_cells -quiet */mdet_part]]} {
    set part_clock_insertion(clk) 254
    set part_clock_insertion(ring_clk) 128
    # Core reset into the instances, less the partition's clock insertion
    set_max_delay -ignore_clock_latency [expr {$crossing_bound - $part_clock_insertion(clk)}] \
        -from $core_reset_input -to [get_pins u_part*/rst_n]
    # Ring reset into the instances, less the partition's clock insertion
    set_max_delay -ignore_clock_latency [expr {$crossing_bound - $part_clock_insertion(ring_clk)}] \
        -from $ring_reset_input -to [get_pins u_part*/ring_rst_n]
}
