# Port budget registers of the routed top

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/scenes.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1

# Read the scenes and wires before the constraints, as sign-off does, so that they pick the same register
define_corner_scenes
read_spef $build/final.spef
source [file dirname [info script]]/../flow/timing.tcl

# Write the register of each clock, escaped for get_pins
set out [open $::env(OUT)/port_reference.txt w]
foreach {clock variable} {clk core hclk fabric} {
  if {![info exists ::$variable]} {
    error "the constraints set no $variable for $clock"
  }
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the port budgets of $clock count from no register"
  }
  set name [get_full_name [lindex $words $at+1]]
  puts $out "$clock [string map {[ \\[ ] \\]} $name]"
  puts "port_reference: $clock counts from $name"
}
close $out
