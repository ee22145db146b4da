# Router options beyond OpenROAD's, read by the top's layout scripts

# Hold repair pads by default the ends that meet the margin narrowly. At the
# top's Gram port registers that padding left 58 ps of hold slack at FF and
# took 150 ps of setup at SS, so only the ends that miss are repaired.
set hold_repair_options {-hold_missed_only}
