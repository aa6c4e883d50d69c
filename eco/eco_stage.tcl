# Kit update ECO on a routed level

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/scenes.tcl
source [file dirname [info script]]/banned.tcl

# Each round starts from a routed database and its wires extracted with the updated rules, and writes
# the database named by ECO_OUT
set start $::env(START_ODB)
set out $::env(ECO_OUT)
puts "eco: $design from $start to $build/$out.odb, updated kit in $platform"
read_db $start

# The frozen level's own ECO stage stores a lower price of area for slack in its database. The kit
# update's repair takes the default: with the frozen stage's price its second round on T15 added 1,890
# buffers and left 399 router violations.
reset_opt_config
set ::clock_tree_built 1
set block [ord::get_db_block]

# Take the fillers out, so that new and resized cells find room
set fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] FILLER*]]
remove_fillers
puts "eco: removed $fillers fillers"

# Record each cell's master and place, each net's pins, and the floorplan
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
proc floorplan_shapes {block} {
  set shapes [dict create die [lmap point [[$block getDieAreaPolygon] getPoints] { lrange $point 0 1 }] \
    rows [llength [$block getRows]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set shapes macro:[$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes port:[$bterm getName] [list [[$bterm getNet] getName] $boxes]
  }
  return $shapes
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
set floorplan_before [floorplan_shapes $block]

# Time the level on its wires extracted with the updated rules, with the scenes defined and
# the wires read before the constraints, as the frozen flow's ECO stage does
define_corner_scenes
read_spef $::env(START_SPEF)
source [file dirname [info script]]/../flow/timing.tcl
source $::env(KIT_DONT_USE)
set_propagated_clock [all_clocks]

# Replace the cells that the updated kit bans, now that the timer knows the allowed cells
set banned [read_banned $::env(BANNED_CELLS)]
lassign [replace_banned_cells $block $banned $::env(KIT_HOME)] swapped decomposed
puts "eco: banned cells: [expr {$swapped + $decomposed}] found, $swapped swapped, $decomposed decomposed"
set left [count_banned $block $banned]
if {$left > 0} {
  error "eco: $left banned cells are left after the replacement"
}

# Worst slack of each scene and side, in ps
proc scene_slacks {} {
  global scene_corners
  set slacks {}
  foreach scene $scene_corners {
    foreach {side check} {max setup min hold} {
      lappend slacks ${check}_$scene [format %.2f [worst_slack -$side -scene $scene]]
    }
  }
  return $slacks
}

# Count slew and load violations
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Collect the endpoints under the repair's margins at each scene, with the cells on their worst path
proc failing_paths {} {
  global scene_corners eco_setup_margin hold_margin
  set found {}
  foreach scene $scene_corners {
    foreach {side check margin} [list max setup $eco_setup_margin min hold $hold_margin] {
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set slack [get_property $path slack]
        if {$slack >= $margin} continue
        set cells {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          set name [get_full_name [get_property $pin instance]]
          if {$name ni $cells} {
            lappend cells $name
          }
        }
        set endpoint [get_property $path endpoint]
        lappend found [list $scene $check [get_full_name $endpoint] \
          [get_full_name [get_property $path startpoint]] $slack $margin $cells $endpoint]
      }
    }
  }
  return $found
}

proc endpoint_slack {scene check endpoint} {
  set side [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $side -scenes $scene -to $endpoint -group_path_count 1000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list - {}]
  }

  # Each path group gives its own worst path, so take the worst of them
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_property $pin instance]]
  }
  list [get_property $path slack] [lsort -unique $cells]
}

puts "eco: timing on the updated kit before the ECO"
report_scene_slack
report_port_registers
set slacks_before [scene_slacks]
set setup_before [format %.2f [worst_slack -max]]
set hold_before [format %.2f [worst_slack -min]]
set limits_before [limit_violations]
set broken [failing_paths]
proc count_misses {entries} {
  llength [lsearch -all -inline -not [lmap entry $entries { expr {[lindex $entry 4] < 0} }] 0]
}
set misses_before [count_misses $broken]
puts "eco: before the ECO, setup $setup_before ps, hold $hold_before ps, [llength $broken] endpoints under the\
  margins ($misses_before failing), $limits_before slew and load violations"

proc suffixed {slacks side} {
  set entries {}
  foreach {key value} $slacks {
    lappend entries ${key}_${side}_ps $value
  }
  return $entries
}

proc write_summary {entries} {
  global build out
  set file [open $build/${out}_summary.txt w]
  foreach {key value} $entries {
    puts $file "$key $value"
  }
  close $file
}

# Pass a level on unchanged when it has no banned cell, no slew or load violation and no endpoint under
# the margins
if {$swapped + $decomposed == 0 && $limits_before == 0 && [llength $broken] == 0} {
  puts "eco: nothing to mend, the database goes on without its fillers"
  write_db $build/$out.odb
  file copy -force $::env(START_SPEF) $build/$out.spef
  write_summary [list level $design banned_swapped 0 banned_decomposed 0 added 0 removed 0 resized 0 moved 0 \
    nets_rerouted 0 setup_before_ps $setup_before hold_before_ps $hold_before limit_violations_before 0 \
    under_margin_before 0 failing_before 0 {*}[suffixed $slacks_before before]]
  set table [open $build/${out}_paths.tsv w]
  puts $table [join {scene check endpoint startpoint margin_ps before_ps after_ps result mended_by} \t]
  close $table
  exit
}

# Repair slew, setup and hold on the extracted wires, with the repair options of the tool include
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
if {![info exists ::env(ECO_HOOK)]} {
  error "ECO_HOOK is not set, so the repair would pad every end and move cells"
}
source $::env(ECO_HOOK)
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options

# Legalize the new and resized cells only, with every cell that kept its master locked in place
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

# Count the cells added, removed, resized and moved
set added {}
set resized {}
set moved {}
set change [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    dict set change $name "added [[$inst getMaster] getName] $name"
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
    dict set change $name "resized $name $master to [[$inst getMaster] getName]"
  } elseif {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
    dict set change $name "moved $name"
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - [llength $added])}]

# Take the wires off every net that gained, lost or moved a pin, and route those nets again
proc net_touched {net} {
  global nets_before change
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $change [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![net_touched $net]} continue
  destroy_wire $net
  incr rerouted
}
puts "eco: [llength $added] cells added, $removed removed, [llength $resized] resized, [llength $moved] moved,\
  $rerouted nets to route again"
global_route -end_incremental -guide_file $build/$out.guide -congestion_report_file $build/${out}_congestion.rpt

# Route in detail. A pin that the router finds no way into (DRT-1231) can stop it on a net that the
# ECO did not touch, so that net's wires are taken off too and the route is run again.
lassign [split $signal_layers -] bottom_layer top_layer
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/${out}_drc.rpt -droute_end_iter 64} message]
  if {!$failed} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error "eco: detailed routing failed: $message"
  }
  global_route -start_incremental
  set cleared 0
  foreach {match inst_name pin_name} [regexp -all -inline {([^\s/]+)/([A-Za-z0-9_]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    destroy_wire [$iterm getNet]
    incr cleared
  }
  if {$cleared == 0} {
    error "eco: DRT-1231 names no net that could be routed again: $message"
  }
  puts "eco: DRT-1231 on try $attempt, $cleared more nets to route again"
  global_route -end_incremental -guide_file $build/$out.guide -congestion_report_file $build/${out}_congestion.rpt
}
set report [open $build/${out}_drc.rpt]
puts "Router violations left: [regexp -all {violation type} [read $report]]"
close $report

# Check that the floorplan, the macros and the ports stand as they were
set floorplan_after [floorplan_shapes $block]
dict for {key value} $floorplan_before {
  if {![dict exists $floorplan_after $key] || [dict get $floorplan_after $key] ne $value} {
    error "eco: the floorplan changed at $key"
  }
}
if {[dict size $floorplan_after] != [dict size $floorplan_before]} {
  error "eco: the floorplan gained macros or ports"
}
set macros [llength [dict keys $floorplan_before macro:*]]
set ports [llength [dict keys $floorplan_before port:*]]
puts "eco: die, rows, $macros macros and $ports ports are unchanged"

# Save the routes before extraction, which drops the router's patches
write_db $build/$out.odb
write_def $build/$out.def

# Time the mended level on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$out.spef
read_spef $build/$out.spef
puts "eco: timing on the updated kit after the ECO"
report_scene_slack
report_port_registers
set slacks_after [scene_slacks]
set setup_after [format %.2f [worst_slack -max]]
set hold_after [format %.2f [worst_slack -min]]
set limits_after [limit_violations]
set still_failing [failing_paths]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $build/${out}_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/${out}_paths.rpt

# List each endpoint that the updated kit took under a margin or broke, with its slack after the ECO
# and the cells that mended it
set table [open $build/${out}_paths.tsv w]
puts $table [join {scene check endpoint startpoint margin_ps before_ps after_ps result mended_by} \t]
foreach entry $broken {
  lassign $entry scene check endpoint startpoint slack margin cells endpoint_object
  lassign [endpoint_slack $scene $check $endpoint_object] after cells_after
  set changes {}
  foreach name [lsort -unique [concat $cells $cells_after]] {
    if {[dict exists $change $name]} {
      lappend changes [dict get $change $name]
    }
  }
  if {![llength $changes]} {
    set changes [list "no cell of the path changed; its loads or neighbours did"]
  }
  if {$after eq "-"} {
    set result "no path left"
  } elseif {$after >= $margin} {
    set result "margin met"
  } elseif {$after >= 0} {
    set result "met, under the margin"
  } else {
    set result "still failing"
  }
  set after_text [expr {$after eq "-" ? "-" : [format %.2f $after]}]
  puts $table [join [list $scene $check $endpoint $startpoint $margin [format %.2f $slack] $after_text $result \
    [join $changes "; "]] \t]
}
close $table

set misses_after [count_misses $still_failing]
write_summary [list level $design banned_swapped $swapped banned_decomposed $decomposed \
  added [llength $added] removed $removed resized [llength $resized] moved [llength $moved] nets_rerouted $rerouted \
  setup_before_ps $setup_before hold_before_ps $hold_before limit_violations_before $limits_before \
  under_margin_before [llength $broken] failing_before $misses_before \
  setup_after_ps $setup_after hold_after_ps $hold_after limit_violations_after $limits_after \
  under_margin_after [llength $still_failing] failing_after $misses_after \
  {*}[suffixed $slacks_before before] \
  {*}[suffixed $slacks_after after]]

# List every cell that the round added, resized or moved
set table [open $build/${out}_changes.tsv w]
puts $table [join {cell change master_before master_after} \t]
foreach name [lsort [dict keys $change]] {
  set master [[[$block findInst $name] getMaster] getName]
  set before [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : "-"}]
  puts $table [join [list $name [lindex [dict get $change $name] 0] $before $master] \t]
}
close $table

puts "eco: endpoints under the margins: [llength $broken] before ($misses_before failing),\
  [llength $still_failing] after ($misses_after failing); setup $setup_before to $setup_after ps,\
  hold $hold_before to $hold_after ps, slew and load violations $limits_before to $limits_after"
