# Routed bank views of one corner

source [file dirname [info script]]/setup.tcl
read_db $build/6_final.odb

# Read the constraints without the port drivers, which the view would count into every arc
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $build/final_view_$corner.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $target

# Read the extracted wires first, so that the port budgets count from the routed tree
read_spef $build/final.spef
set ::clock_tree_built 1
set ::env(SDC) $view_sdc
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]

# Write this corner's view, and the abstract once, from the slow session
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
