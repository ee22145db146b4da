# Layout picture of a stage's DEF
source [file join [file dirname [info script]] common.tcl]
set stage $::env(STAGE)
set dir [stage_dir $stage]

read_libraries
read_def [file join $dir $block.def]

# Cells and macros, without the grid's straps
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [file join $dir $block.png]
