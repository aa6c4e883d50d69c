# Clock tree stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
read_db $build/3_place.odb
source [file dirname [info script]]/timing.tcl
define_corner_scenes

# Price the tree's wires on M5, where it will be routed. The platform's clock wire value is
# nearly three times M5's resistance and makes the tree deep.
set_wire_rc -clock -layer M5

# Take the register files' clock pins off the clock net, and hang them on the register tree once
# it is built. With a branch of their own from the tree builder, the bank needed 1,400 hold
# buffers after the tree, against 400 this way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks [dict create]
foreach clock [all_clocks] {
  set net [$block findNet [get_full_name [get_property $clock sources]]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $macro_masters} {
      set pins {}
      if {[dict exists $macro_clocks $inst pins]} {
        set pins [dict get $macro_clocks $inst pins]
      }
      dict set macro_clocks $inst root [$net getName]
      dict set macro_clocks $inst pins [linsert $pins end [$iterm getMTerm]]
      $iterm disconnect
    }
  }
}
puts "Took the clock pins of [dict size $macro_clocks] register files off the tree"

# Build the tree with the options of the tool include (CTS_ARGS), which bound its skew to 30 ps
# and aim its register clock slew at 50 ps at the slow corner, and with the level's longest wire
# between tree buffers
puts "Building the clock tree"
if {![info exists ::env(CTS_ARGS)]} {
  error "CTS_ARGS is not set, so the tree would have no bound on skew"
}
set tree_options $::env(CTS_ARGS)
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis {*}$tree_options

# Give each register file a buffer of the leaf size beside a nearby leaf buffer of the same clock,
# fed from the same net, so that it sees a leaf's delay without its 50 fF slowing down a leaf of
# registers. Leaves that the tree padded for balance are passed over. A feeding net counts 8 um
# further away for each such buffer that it has, because a row of register files on one net made
# its leaves 40 ps late.
proc tree_root {net} {
  # Walk up through the tree's buffers to the clock net, or stop at a clock gate
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![string match clkbuf_* [$driver getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set feed [[$inst findITerm A] getNet]
  set feed_arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - $feed_arrival}]
  lassign [$inst getLocation] x y
  lappend leaves [list $inst $feed [tree_root $feed] $x $y $delay]
}
set usual_delay [lindex [lsort -real [lmap leaf $leaves { lindex $leaf 5 }]] [expr {[llength $leaves] / 2}]]
set penalty [expr {8 * $dbu}]
set fed [dict create]
dict for {macro clocking} $macro_clocks {
  set pins [lmap mterm [dict get $clocking pins] { $macro findITerm [$mterm getName] }]
  lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y
  set nearest ""
  set nearest_cost Inf
  foreach leaf $leaves {
    lassign $leaf inst feed root leaf_x leaf_y delay
    if {$root ne [dict get $clocking root] || abs($delay - $usual_delay) > 15.0} continue
    set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[dict exists $fed $feed]} {
      set cost [expr {$cost + $penalty * [dict get $fed $feed]}]
    }
    if {$cost < $nearest_cost} {
      set nearest $inst
      set nearest_feed $feed
      set nearest_cost $cost
    }
  }
  dict incr fed $nearest_feed
  foreach iterm $pins {
    $iterm connect $nearest_feed
  }
  # Give the register file's buffer at least the drive of a BUFx6f, in the leaf's threshold
  # voltage. A copy of a BUFx2 leaf gave 369 ps of slew at the slow corner, over the 320 ps limit.
  lassign [$nearest getLocation] leaf_x leaf_y
  set buffer_cell [[$nearest getMaster] getName]
  regexp {^BUFx([0-9]+)} $buffer_cell -> drive
  if {$drive < 6} {
    set buffer_cell [regsub {^BUFx[0-9a-z]+_} $buffer_cell BUFx6f_]
  }
  insert_buffer -buffer_cell $buffer_cell \
    -load_pins [lmap iterm $pins { get_pins [$macro getName]/[[$iterm getMTerm] getName] }] \
    -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] -buffer_name clkbuf_macro
  puts [format "%s beside %s, %.1f um away" [$macro getName] [$nearest getName] \
    [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]]

  # Keep both clock pins of the register file on the new buffer's net
  set buffered [[lindex $pins 0] getNet]
  foreach iterm [lrange $pins 1 end] {
    if {[$iterm getNet] ne $buffered} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $buffered
    }
  }
}

# Check that every register-file clock pin is back on a clock net
dict for {macro clocking} $macro_clocks {
  foreach mterm [dict get $clocking pins] {
    if {[[$macro findITerm [$mterm getName]] getNet] eq "NULL"} {
      error "[$macro getName]/[$mterm getName] has no clock after the tree"
    }
  }
}
detailed_placement

# Read the constraints again, so that the port budgets count from the mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Load the repair settings of the tool include
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# Repair setup, then hold at every scene with the level's margin
puts "Repairing timing after the tree"
repair_design -slew_margin 5
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the tree and the slack of each scene
estimate_parasitics -placement
report_cts -out_file $build/4_cts_tree.rpt
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_registers
report_scene_slack
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $build/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/4_cts_paths.rpt

write_db $build/4_cts.odb
write_def $build/4_cts.def
