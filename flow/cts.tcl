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

# Reorder each scan chain by the tree, so that a flop shifts into a flop on the same leaf wherever it
# can. The place stage stitches the chains along a walk over the die before the tree exists, and there
# neighbours are mostly the same bit of two register entries under different clock gates. Each such
# hop needed a hold buffer at FF, 11,000 in all. A chain keeps its flops and its two ends, so the
# chain lengths and the banks' segments stay as stitched.
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Follow a scan net through buffers and inverter pairs to the next flop's SI, else to a block's scan
# input or a scan output, and return the pin reached. Repair rebuilds some QN nets with inverter
# pairs, so the SI can lie two inverters away.
proc scan_successor {net} {
  set queue [list [list $net 0]]
  set ends {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ends [list 2 $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {!$inverted && [string match SDFH* [$master getName]] && $pin eq "SI"} {
        return $iterm
      } elseif {!$inverted && [$master isBlock] && [string match scan_in* $pin]} {
        lappend ends [list 1 $iterm]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  if {![llength $ends]} {
    return ""
  }
  lindex [lsort -integer -index 0 $ends] 0 1
}

proc clock_gate_of {leaf} {
  set inst $leaf
  while {$inst ne "NULL" && [string match clkbuf* [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  return ""
}

proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded $input
  }
}

set die [$block getDieArea]
set die_side [expr {max([$die dx], [$die dy]) / double($dbu)}]
set order [expr {int(ceil(log($die_side / 1.4) / log(2)))}]
set step [expr {$die_side / (1 << $order)}]
proc walk_index {x y} {
  global order step dbu
  hilbert_index $order [expr {int($x / $dbu / $step)}] [expr {int($y / $dbu / $step)}]
}

set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set removed_buffers 0
# Trace every chain as stitched before any is changed
set chains {}
set traced [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # A top chain runs through its bank first, so its own flops start at the bank's scan output
  set port [$block findBTerm "scan_in\[$chain\]"]
  set si [scan_successor [$port getNet]]
  if {$si ne "" && [string match *dbITerm* $si] && [[$si getInst] getMaster] ne "" && [[[$si getInst] getMaster] isBlock]} {
    set port [[$si getInst] findITerm [string map {scan_in scan_out} [[$si getMTerm] getName]]]
    set si [scan_successor [$port getNet]]
  }
  if {$si eq "" || ![string match *dbITerm* $si] || [[$si getMTerm] getName] ne "SI"} {
    error "scan chain $chain reaches no flop"
  }
  set head [$si getNet]
  set members {}
  set old_nets {}
  while {1} {
    set flop [$si getInst]
    if {[dict exists $traced [$flop getName]]} {
      error "scan chains [dict get $traced [$flop getName]] and $chain both reach [$flop getName]"
    }
    dict set traced [$flop getName] $chain
    lappend members $flop
    lappend old_nets [$si getNet]
    set si [scan_successor [[$flop findITerm QN] getNet]]
    if {$si eq "" } {
      error "scan chain $chain ends at [$flop getName] without a scan output"
    }
    if {![string match *dbITerm* $si] || [[$si getMTerm] getName] ne "SI"} break
  }

  # End on the block's scan input, or on the buffer that drives the scan output. The first cell
  # behind the last QN can be shared with functional loads, so it must stay where it is.
  set tail $si
  if {[string match *dbBTerm* $tail]} {
    set driver [[$tail getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength [[$tail getNet] getITerms]] != 1} {
      error "scan chain $chain ends on [$tail getName] without a buffer of its own"
    }
    set tail [[$driver getInst] findITerm A]
  }
  set length_property [odb::dbIntProperty_find $block "scan_chain_length_$chain"]
  if {$length_property ne "NULL" && [$length_property getValue] != [llength $members]} {
    error "scan chain $chain has [llength $members] flops, [$length_property getValue] stitched"
  }
  lappend chains [list $chain $port $head $members $old_nets $tail]
}

foreach traced_chain $chains {
  lassign $traced_chain chain port head members old_nets tail

  # Group the flops by clock gate, and the free ones by leaf, then by leaf within a gate. Groups,
  # leaves and flops follow the walk by their centres.
  set groups [dict create]
  foreach flop $members {
    set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
    set leaf [expr {$leaf eq "NULL" ? "" : [$leaf getInst]}]
    set gate [expr {$leaf eq "" ? "" : [clock_gate_of $leaf]}]
    set group [expr {$gate ne "" ? $gate : "leaf [expr {$leaf eq "" ? "none" : [$leaf getName]}]"}]
    set leaf_name [expr {$leaf eq "" ? "none" : [$leaf getName]}]
    lassign [$flop getLocation] x y
    dict lappend groups $group [list $leaf_name $x $y $flop]
  }
  set ranked_groups {}
  dict for {group rows} $groups {
    set leaves [dict create]
    foreach row $rows {
      dict lappend leaves [lindex $row 0] $row
    }
    set ranked_leaves {}
    set group_x 0.0
    set group_y 0.0
    dict for {leaf leaf_rows} $leaves {
      set leaf_x [expr {[tcl::mathop::+ {*}[lmap row $leaf_rows { lindex $row 1 }]] / double([llength $leaf_rows])}]
      set leaf_y [expr {[tcl::mathop::+ {*}[lmap row $leaf_rows { lindex $row 2 }]] / double([llength $leaf_rows])}]
      set flops [lmap row [lsort -integer -index 0 [lmap row $leaf_rows { list [walk_index [lindex $row 1] [lindex $row 2]] [lindex $row 3] }]] { lindex $row 1 }]
      lappend ranked_leaves [list [walk_index $leaf_x $leaf_y] $flops]
      set group_x [expr {$group_x + $leaf_x * [llength $leaf_rows]}]
      set group_y [expr {$group_y + $leaf_y * [llength $leaf_rows]}]
    }
    set group_x [expr {$group_x / [llength $rows]}]
    set group_y [expr {$group_y / [llength $rows]}]
    set flops [concat {*}[lmap leaf [lsort -integer -index 0 $ranked_leaves] { lindex $leaf 1 }]]
    lappend ranked_groups [list [walk_index $group_x $group_y] $flops]
  }
  set ordered [concat {*}[lmap group [lsort -integer -index 0 $ranked_groups] { lindex $group 1 }]]

  # Run the chain whichever way leaves the shorter wires to its two ends
  if {[string match *dbBTerm* $port]} {
    lassign [lrange [$port getFirstPinLocation] 1 2] head_x head_y
  } else {
    lassign [lrange [$port getAvgXY] 1 2] head_x head_y
  }
  lassign [$tail getAvgXY] found tail_x tail_y
  lassign [[lindex $ordered 0] getLocation] first_x first_y
  lassign [[lindex $ordered end] getLocation] last_x last_y
  set forward [expr {abs($head_x - $first_x) + abs($head_y - $first_y) + abs($tail_x - $last_x) + abs($tail_y - $last_y)}]
  set backward [expr {abs($head_x - $last_x) + abs($head_y - $last_y) + abs($tail_x - $first_x) + abs($tail_y - $first_y)}]
  if {$backward < $forward} {
    set ordered [lreverse $ordered]
  }

  # Stitch again: first SI on the chain's input, each SI on the QN before it, the end on the last QN
  set tail_net [$tail getNet]
  foreach flop $members {
    [$flop findITerm SI] disconnect
  }
  set net $head
  set hops 0.0
  set previous ""
  set crossings 0
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$previous ne ""} {
      lassign [$flop getLocation] x y
      lassign [$previous getLocation] px py
      set hops [expr {$hops + abs($x - $px) + abs($y - $py)}]
      if {[[[$flop findITerm CLK] getNet] getFirstOutput] ne [[[$previous findITerm CLK] getNet] getFirstOutput]} {
        incr crossings
      }
    }
    set previous $flop
  }
  $tail disconnect
  $tail connect $net
  set before [llength [$block getInsts]]
  foreach old [concat $old_nets [list $tail_net]] {
    remove_unloaded $old
  }
  incr removed_buffers [expr {$before - [llength [$block getInsts]]}]
  puts [format "Scan chain %2d: %5d flops reordered by leaf, %4d leaf changes, %.2f mm between flops" \
    $chain [llength $ordered] $crossings [expr {$hops / $dbu / 1000}]]
}
puts "Removed $removed_buffers buffers left on the old scan hops"

# Hang each bank's clock pin on the branch that clocks the top registers facing the bank, at the tree
# net that keeps the pin's arrival nearest to what the tree gave it. The tree gives a bank pin a short branch of its own,
# while its port registers hang 15 levels down another one, so the routed trunk to the corridor made
# those registers 60 to 70 ps later than the bank and its outputs needed up to five hold buffers each.
# On a shared branch the two move together.
set bank_port_registers [expr {[info exists port_registers] ? $port_registers : {}}]
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene SS -digits 2 $pin }
  regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}
foreach {bank_name prefix} $bank_port_registers {
  set bank [$block findInst $bank_name]
  set clock_pin [$bank findITerm clk]
  set target [slow_arrival [get_pins $bank_name/clk]]

  # Count the port registers below each tree buffer
  set reach [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match "$prefix.*" [$inst getName]]} continue
    set register_clock [$inst findITerm CLK]
    if {$register_clock eq "NULL"} continue
    incr total
    set net [$register_clock getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
      dict incr reach [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  # Try the pin on each buffer over most of them, and keep the one that brings the pin nearest to its
  # old arrival. The wire to the pin counts, so the nearest buffer in time is not always the best.
  set old_net [$clock_pin getNet]
  set best ""
  set best_gap Inf
  dict for {name count} $reach {
    if {$count < 0.7 * $total} continue
    $clock_pin disconnect
    $clock_pin connect [[[$block findInst $name] findITerm Y] getNet]
    set arrival [slow_arrival [get_pins $bank_name/clk]]
    if {abs($arrival - $target) < $best_gap} {
      set best $name
      set best_arrival $arrival
      set best_gap [expr {abs($arrival - $target)}]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [[[$block findInst $best] findITerm Y] getNet]
  set before [llength [$block getInsts]]
  remove_unloaded $old_net
  puts [format "%s/clk hung on %s (%d of %d port registers below it), %.1f ps at SS against %.1f ps before, %d tree buffers removed" \
    $bank_name $best [dict get $reach $best] $total $best_arrival $target [expr {$before - [llength [$block getInsts]]}]]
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
source [file dirname [info script]]/port_buffers.tcl

# Repair setup, then hold at every scene with the level's margin
puts "Repairing timing after the tree"
repair_design -slew_margin 5
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
restore_input_buffers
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
