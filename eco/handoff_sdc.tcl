# Hand-off constraints of a routed level in one mode

source [file dirname [info script]]/../flow/setup.tcl
read_db $build/6_final.odb

# Read the extracted wires before the constraints, so that the port budgets count from the routed tree
read_spef $build/final.spef
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/timing.tcl
set_propagated_clock [all_clocks]

# Write the constraints with the mode and the port budgets' reference registers resolved
set sdc $::env(OUT)/${design}_$::env(SIGNOFF_MODE).sdc
write_sdc -no_timestamp -digits 3 $sdc.part
file rename -force $sdc.part $sdc
puts "handoff: wrote $sdc"
