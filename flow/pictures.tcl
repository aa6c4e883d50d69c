# Layout picture of a placed level

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/$design.vars.tcl

# Read the technology, the cells and the blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $build/../$block/$block.lef
}
read_def $build/3_place.def

# Draw macros, pins and the placement density without the supply grid. The density map keeps the
# picture small where single cells would be lost at this width.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
