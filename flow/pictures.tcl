# Layout picture of a level

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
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
read_def $build/$stage.def

# Draw macros, pins and either the placement density or the signal wires, without the supply grid.
# The density map keeps a placed level readable where single cells would be lost at this width.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$stage eq "3_place"} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width 640 {*}$options $::env(IMAGE)
