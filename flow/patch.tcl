# Patch stage: bring the routed level to the synthesized RTL by a functional ECO
#
# The level was placed and routed from its layout base. For each register whose next state changed
# since, $build/patch_cells.tcl (written by flow/patch_cone.py from the synthesized RTL) gives the fan-in
# cone of the changed pin, back to register outputs and input ports, which the routed level has by the
# same names. The stage builds the cone's cells beside the register, moves the register's pin onto the
# cone, takes out cells that fed nothing else, legalizes the new cells with every other cell locked,
# and routes again only the nets whose pins changed or moved. It then times the patched level on its
# extracted wires. No other cell or wire of the routed level changes.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl

set input [expr {[info exists ::env(PATCH_INPUT)] ? $::env(PATCH_INPUT) : "5_eco"}]
set output [expr {[info exists ::env(PATCH_OUTPUT)] ? $::env(PATCH_OUTPUT) : "5_patch"}]
read_db $build/$input.odb
set ::clock_tree_built 1
define_corner_scenes
read_spef $build/$input.spef
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]

source $build/patch_cells.tcl
if {[llength $patch_targets] == 0 || [llength $patch_cells] == 0} {
  error "patch: $build/patch_cells.tcl names no register or no cell"
}

set db [ord::get_db]
set block [ord::get_db_block]

puts "Timing before the patch"
report_scene_slack

# Record each cell's master and place, and each net's pins, to find what the patch touched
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

global_route -start_incremental

# Find the database net of each leaf: a register's output pin or an input port
set nets [dict create]
foreach leaf $patch_leaves {
  lassign $leaf name kind where pin
  if {$kind eq "inst"} {
    set inst [$block findInst $where]
    if {$inst eq "NULL" || $inst eq ""} {
      error "patch: no register $where in the routed level"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "patch: $where has no pin $pin"
    }
    set net [$iterm getNet]
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $where]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "patch: no port $where in the routed level"
    }
    set net [$bterm getNet]
  } else {
    error "patch: leaf $name of unknown kind $kind"
  }
  if {$net eq "NULL" || $net eq ""} {
    error "patch: leaf $where $pin has no net"
  }
  dict set nets $name $net
}

# Make a net for each of the cone's own nets
foreach cell $patch_cells {
  lassign $cell name master pins
  foreach {pin net_name} $pins {
    if {[dict exists $nets $net_name]} continue
    set new_name patch$net_name
    if {[$block findNet $new_name] ne "NULL"} {
      error "patch: the level has a net $new_name already"
    }
    dict set nets $net_name [odb::dbNet_create $block $new_name]
  }
}

# Move each register's pin onto its cone, and note the nets it leaves
set old_nets {}
set sites {}
foreach target $patch_targets {
  lassign $target name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "patch: no register $name in the routed level"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq "" || ![dict exists $nets $net_name]} {
    error "patch: $name has no pin $pin, or its cone has no net $net_name"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  if {$old ne "NULL" && $old ne ""} {
    lappend old_nets $old
  }
  lappend sites [$inst getLocation]
  puts "patch: $name/$pin moved onto the new cone"
}

# Build the cone's cells at the register, for the legalizer to spread
lassign [lindex $sites 0] x y
foreach cell $patch_cells {
  lassign $cell name master pins
  set lib_cell [$db findMaster $master]
  if {$lib_cell eq "NULL" || $lib_cell eq ""} {
    error "patch: no cell $master in the libraries"
  }
  set new_name patch$name
  if {[$block findInst $new_name] ne "NULL"} {
    error "patch: the level has a cell $new_name already"
  }
  set inst [odb::dbInst_create $block $lib_cell $new_name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "patch: $master has no pin $pin"
    }
    $iterm connect [dict get $nets $net_name]
  }
}

# Take out the cells that drove only the pins moved off their nets, back through their inputs
set removed_cells {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength $drivers] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && $other ne "" && ![$other isSpecial] && [$iterm isInputSignal]} {
      lappend pending $other
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "patch: [llength $patch_cells] cells built, [llength $removed_cells] cells taken out ([join $removed_cells {, }])"

# Legalize the new cells only: every cell that kept its master is locked in place
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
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
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set moved $name 1
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
    incr changed
  }
}
if {$changed} {
  error "patch: $changed cells of the routed level moved or changed"
}
set rerouted {}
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
    lappend rerouted $name
  }
}
puts "patch: [llength $rerouted] nets to route again ([join $rerouted {, }])"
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

# Time the patched level on extracted wires, and the paths through the new cells at each scene
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
read_spef $build/$output.spef
puts "Timing after the patch"
report_scene_slack
set through [lmap cell $patch_cells { string cat patch[lindex $cell 0]/* }]
set paths $build/${output}_paths.rpt
foreach scene $scene_corners {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $scene -through [get_pins $through] -fields {slew cap fanout} -digits 1
    }
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "patch: no $side path through the new cells at $scene"
    }
    puts "patch: $scene $side slack through the new cells $slack ps"
    set handle [open $paths a]
    puts $handle $text
    close $handle
  }
}
