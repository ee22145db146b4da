# Power grid: M1 and M2 rails, M5 and M6 straps, M6 as the block's supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps
# The straps keep the platform's 5.4 um pattern, without the pairs that would
# reach into the edge rows' margin, so that no strap lies over the M5 edge
# pins. The offset is the first strap's centre line.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m6_offset 0.513
set m6_skipped [expr {int(ceil(($edge_row_margin - $m6_offset + $m6_width / 2) / $m6_pitch - 1e-6))}]
set m6_offset [expr {$m6_offset + $m6_skipped * $m6_pitch}]
set m6_pairs [expr {int(($core_height - $edge_row_margin - $m6_offset + $m6_width / 2 - $m6_pair) / $m6_pitch + 1e-6) + 1}]

# M5 straps
# The pattern stops a clearance short of the east edge. At a width of
# 189.648 um the last pair of the plain pattern ended 36 nm from the edge and
# hemmed in the det pins on M4 (194 violations left by the router).
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m5_edge_clearance 1.0
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m5_pairs [expr {int(($core_width - $m5_edge_clearance - $m5_offset + $m5_width / 2 - $m5_pair) / $m5_pitch + 1e-6) + 1}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset -number_of_straps $m5_pairs
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset -number_of_straps $m6_pairs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
global_connect
