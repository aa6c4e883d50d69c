# Final timing and layout checks

proc fail {message} {
  puts "final_timing: FAIL, $message"
  exit 1
}

# Hand the mode to the constraints as SIGNOFF_MODE. setup.tcl sets that variable to func when it is
# missing, and the constraints let it win over MODE, so a bare MODE=shift would be timed as func.
if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
  fail "MODE must be func or shift"
}
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : $build}]
file mkdir $out
set table $out/final_timing_$mode.tsv
set checks_table $out/final_checks.tsv
set layout_checks [expr {[info exists ::env(LAYOUT_CHECKS)] && $::env(LAYOUT_CHECKS)}]
file delete -force $table $out/final_timing_${mode}_failing.rpt
if {$layout_checks} {
  file delete -force $checks_table $out/final_placement.rpt $out/final_grid_VDD.rpt $out/final_grid_VSS.rpt
}
puts "final_timing: $design in $mode mode, tables in $out"

# Write a table through a temporary file, so that a session that stops leaves none
proc write_table {path header rows} {
  set file [open $path.part w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  file rename -force $path.part $path
}

foreach file [list $build/6_final.odb $build/final.spef $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_db $build/6_final.odb
set block [ord::get_db_block]

if {$layout_checks} {
  set checks {}
  proc first_of {items} {
    expr {[llength $items] ? [lindex $items 0] : "-"}
  }

  # Count unrouted and partly routed signal nets
  set routed [tee -quiet -variable text {design_is_routed -verbose}]
  set open_nets [dict create]
  foreach {line net} [regexp -all -inline -line {Net (\S+) is (?:not routed|open)} $text] {
    dict set open_nets $net 1
  }
  if {!$routed && [dict size $open_nets] == 0} {
    fail "the routing check failed but named no net: $text"
  }
  lappend checks [list routing [dict size $open_nets] [first_of [dict keys $open_nets]]]
  puts "final_timing: [dict size $open_nets] signal nets unrouted or partly routed"

  # Count supply pins of cells and macros that are not on the rail of their kind
  set rails {POWER VDD GROUND VSS}
  set supply_pins 0
  set off_rail 0
  set first_off_rail -
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {![dict exists $rails $kind]} continue
      incr supply_pins
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getName] eq [dict get $rails $kind]} continue
      if {$off_rail == 0} {
        set first_off_rail [$inst getName]/[[$iterm getMTerm] getName]
      }
      incr off_rail
    }
  }
  if {$supply_pins == 0} {
    fail "found no supply pin on the cells"
  }
  lappend checks [list supply $off_rail $first_off_rail]
  puts "final_timing: $off_rail of $supply_pins supply pins off VDD and VSS"

  # Check that the metal of each rail joins every cell and macro
  set grid_faults 0
  set first_grid_fault -
  foreach rail {VDD VSS} {
    set report $out/final_grid_$rail.rpt
    set failed [catch {tee -quiet -variable text "check_power_grid -net $rail -error_file $report"} message]
    set faults 0
    if {[file exists $report]} {
      set file [open $report]
      set faults [regexp -all -line {^violation type:} [read $file]]
      close $file
    }
    if {$failed && $faults == 0} {
      fail "the grid check of $rail failed with no fault in $report: $message"
    }
    if {$faults > 0 && $first_grid_fault eq "-"} {
      set first_grid_fault $rail
    }
    incr grid_faults $faults
  }
  lappend checks [list grid $grid_faults $first_grid_fault]
  puts "final_timing: $grid_faults faults of the supply grid"

  # Check the placement of every cell and macro
  set report $out/final_placement.rpt
  set failed [catch {tee -quiet -variable text "check_placement -verbose -report_file_name $report"} message]
  set faults 0
  if {[file exists $report]} {
    set file [open $report]
    set faults [regexp -all {\{"shape"} [read $file]]
    close $file
  }
  if {$failed && $faults == 0} {
    fail "the placement check failed with no fault in $report: $message"
  }
  lappend checks [list placement $faults [expr {$faults > 0 ? $report : "-"}]]
  puts "final_timing: $faults placement faults"

  # Check that each macro is placed, fixed, inside the die and clear of every other macro
  set die [lmap point [[$block getDieAreaPolygon] getPoints] { lassign $point x y; list $x $y }]
  proc inside_die {die x y} {
    set inside 0
    foreach start [lrange $die 0 end-1] end [lrange $die 1 end] {
      lassign $start x1 y1
      lassign $end x2 y2
      if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return 1 }
      if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} { return 1 }
      if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
        set inside [expr {!$inside}]
      }
    }
    return $inside
  }
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
  set macro_faults {}
  set boxes {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    set corners_inside [expr {[inside_die $die $x1 $y1] && [inside_die $die $x2 $y1] && [inside_die $die $x1 $y2] \
      && [inside_die $die $x2 $y2]}]
    set notch_inside 0
    foreach point $die {
      lassign $point x y
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set notch_inside 1
      }
    }
    if {!$corners_inside || $notch_inside} {
      lappend macro_faults "$name lies outside the die"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend macro_faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {[llength $macros] == 0} {
    fail "found no macro in $design"
  }
  foreach fault [lrange $macro_faults 0 9] {
    puts "final_timing: $fault"
  }
  lappend checks [list macros [llength $macro_faults] [first_of $macro_faults]]
  puts "final_timing: [llength $macros] macros, [llength $macro_faults] placement faults"

  write_table $checks_table {level check count first} [lmap row $checks { list $design {*}$row }]
  puts "final_timing: wrote $checks_table"
}

# Define the scenes and read the extracted wires for each of them before the constraints, as the ECO
# stage does, because the port budgets follow the clock arrivals that are loaded when they are read
set ::clock_tree_built 1
define_corner_scenes
foreach scene $scene_corners {
  read_spef -corner $scene $build/final.spef
}
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]

# Check that the constraints took the mode. Shift runs both clocks at 10 ns.
set period [get_property [get_clocks clk] period]
set expected [dict get {func 869 shift 10000} $mode]
if {abs($period - $expected) > 0.5} {
  fail "clk has a period of $period ps in $mode mode, where the constraints give $expected"
}

# Check that every driver with a load has extracted wires. Extraction leaves out nets without a
# load, such as unused outputs of the register files.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  fail "cannot read the parasitics report: [lindex [split $text \n] 0]"
}
set drivers [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $text] { set name }]
if {[llength $drivers] != $count} {
  fail "the parasitics report lists [llength $drivers] of $count drivers without wires"
}
set missing 0
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "cannot find the driver $name of the parasitics report"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  if {$missing < 5} {
    puts "final_timing: no extracted wires on the net of $name"
  }
  incr missing
}
if {$missing > 0} {
  fail "$missing loaded nets have no extracted wires"
}

# Report each scene's worst slack, total negative slack and failing endpoints. An endpoint that
# fails in several path groups counts once, with its worst slack.
set rows {}
set failing_report [open $out/final_timing_${mode}_failing.rpt.part w]
foreach scene $scene_corners {
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side -scene $scene]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      fail "no constrained $check path at $scene"
    }
    set total [total_negative_slack -$side -scene $scene]
    set failing [dict create]
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack >= 0} continue
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $failing $endpoint] || $slack < [dict get $failing $endpoint]} {
        dict set failing $endpoint $slack
      }
    }
    foreach {endpoint slack} [lsort -real -stride 2 -index 1 $failing] {
      puts $failing_report [format "%s\t%s\t%.2f\t%s" $scene $check $slack $endpoint]
    }
    lappend rows [list $design $mode $scene $check [format %.2f $worst] [format %.2f $total] [dict size $failing]]
    puts [format "final_timing: %s %s %s worst %.2f ps, TNS %.2f ps, %d failing endpoints" \
      $mode $scene $check $worst $total [dict size $failing]]
  }
}
close $failing_report
file rename -force $out/final_timing_${mode}_failing.rpt.part $out/final_timing_${mode}_failing.rpt

write_table $table {level mode scene check worst_ps tns_ps failing_endpoints} $rows
puts "final_timing: wrote $table"
