# Bank abstract and timing view of one corner

source [file dirname [info script]]/setup.tcl
read_db $build/3_place.odb

# Read the constraints without the port driver, which the view would count into every arc
set source [open $::env(SDC)]
set text [read $source]
close $source
set view_sdc $build/view_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $target
set ::env(SDC) $view_sdc
source [file dirname [info script]]/timing.tcl

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
