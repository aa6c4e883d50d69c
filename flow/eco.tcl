# ECO stage: mend the last timing misses on the routed database
#
# The stage times the routed level on its extracted wires at every scene. A level without a miss is
# passed on unchanged. Otherwise the repair works on the extracted wires, the cells that it leaves
# alone stay where they are, and only the nets whose pins it changed or moved are routed again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl

# Mend in two rounds, each on the database that the one before routed, because a net that a round
# routes again can come out longer than its global route: after one round the top still had a net at
# 416 ps of slew at SS against 320 ps.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
read_db $build/$input.odb
set ::clock_tree_built 1

# Define the scenes and read the extracted wires before the constraints, as sign-off does. The port
# budgets count from the register nearest the mean clock arrival, which the constraints pick when they
# are read, from the scenes and wires loaded then. Read before the scenes, with every corner's cells
# loaded, and before the wires, they picked a register 44 ps early at SS on the top, and the stage
# read 26 ps of setup on the input ports that sign-off did not find.
define_corner_scenes
read_spef $build/$input.spef
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]

# Worst slack over all scenes, in ps
proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
    error "cannot read the worst $side slack from: $text"
  }
  return $slack
}

puts "Timing before the ECO"
report_scene_slack
report_port_registers
set setup_before [worst_slack max]
set hold_before [worst_slack min]
source [file dirname [info script]]/port_buffers.tcl
set unbuffered [llength [unbuffered_inputs]]
set slew_misses [sta::max_slew_violation_count]
puts "ECO: $slew_misses pins over their slew limit, $unbuffered inputs without a buffer"

# Find the hold padding that paths short of the level's setup slack to reach can give back, and the
# ends that keep a larger margin than the level's
source [file dirname [info script]]/give_back.tcl
source [file dirname [info script]]/margin_ends.tcl
set give_back {}
if {[info exists give_back_setup]} {
  set give_back [hold_padding_to_give_back $give_back_setup $give_back_hold]
}
set short_ends {}
if {[info exists margin_cells]} {
  set short_ends [margin_ends $margin_cells $margin_through $margin_setup]
  puts "ECO: [llength $short_ends] registers end paths short of $margin_setup ps"
}
if {$setup_before >= 0 && $hold_before >= 0 && $unbuffered == 0 && $slew_misses == 0 && $give_back eq "" &&
    $short_ends eq ""} {
  puts "ECO: nothing to mend (setup $setup_before ps, hold $hold_before ps), the routed database goes on unchanged"
  file copy -force $build/$input.odb $build/$output.odb
  file copy -force $build/$input.spef $build/$output.spef
  # The copy keeps its source's date, cut to the second, which would leave it older than its source
  # and start this stage again at every make
  set now [clock seconds]
  file mtime $build/$output.odb $now
  file mtime $build/$output.spef $now
  exit
}

# Record each cell's master and place, and each net's pins, to find what the repair touched
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}
# Load the repair settings of the tool include, and its options for this stage
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
if {![info exists ::env(ECO_HOOK)]} {
  error "ECO_HOOK is not set, so the repair would pad every end and move cells"
}
source $::env(ECO_HOOK)
if {![info exists ::env(ECO_FROZEN_HOOK)]} {
  error "ECO_FROZEN_HOOK is not set, so the repair would take the kit update's settings"
}
source $::env(ECO_FROZEN_HOOK)
global_route -start_incremental

# Take out the padding first, so that the repairs see the paths without it
give_back_padding $give_back

# Repair slew, then timing, on the extracted wires. The repair estimates only the nets that it changes.
# The options of the tool include keep setup repair to the cells' places and hold repair to the ends
# that miss the margin, so that few nets have to be routed again.
# The ends that keep a larger margin take that much more setup uncertainty while the repair runs.
repair_design -slew_margin 5
if {$short_ends ne ""} {
  set_clock_uncertainty -setup [expr {[clock_setup_uncertainty clk] + $margin_setup - $eco_setup_margin}] [get_pins $short_ends]
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
if {$short_ends ne ""} {
  unset_clock_uncertainty -setup [get_pins $short_ends]
}

# Hold repair pads some ends beyond their need: on T13 the first round gave write-out paths from
# bank 1 five more delay cells where two met the margin. Give that back as well.
if {[info exists give_back_setup]} {
  give_back_padding [hold_padding_to_give_back $give_back_setup $give_back_hold]
}
restore_input_buffers

# Legalize the new and resized cells only: every cell that kept its master is locked in place
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend kept $inst
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net that gained, lost or moved a pin, and route those nets again
set moved [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set moved $name 1
    incr added
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
puts "ECO: $added cells added, $changed resized or moved, $removed removed, $rerouted nets to route again"
global_route -end_incremental -guide_file $build/$output.guide -congestion_report_file $build/${output}_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/${output}_drc.rpt -droute_end_iter 64
set report [open $build/${output}_drc.rpt]
puts "Router violations left: [regexp -all {violation type} [read $report]]"
close $report

# Save the routes before extraction, which drops the router's patches
write_db $build/$output.odb
write_def $build/$output.def

# Time the mended design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
read_spef $build/$output.spef
puts "Timing after the ECO"
report_scene_slack
report_port_registers
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $build/${output}_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/${output}_paths.rpt
