# Layout picture of a stage's DEF
source [file join [file dirname [info script]] .. common.tcl]
set dir [stage_dir $::env(STAGE)]

read_libraries
read_lef $::env(PART_LEF)
read_def [file join $dir $block.def]

save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $dir $block.png]
