# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock, in the order of the scan ports. Each clock has chains of its own, so no
# chain needs a lockup latch.
set chain_clocks [dict get {oit_bank {clk 4} oit_top {clk 16 hclk 1}} $design]

# Find the port that clocks a net, through buffers, inverters and clock gates
set clock_ports [dict create]
proc clock_port {net} {
  global clock_ports
  set start $net
  while {![dict exists $clock_ports $net]} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      dict set clock_ports $net [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set clock_ports $net ""
      break
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG} { set pin CLK }
      {^(BUF|HB|INV|CKINV)} { set pin A }
      default {
        dict set clock_ports $net ""
        break
      }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      dict set clock_ports $start ""
      return ""
    }
  }
  set port [dict get $clock_ports $net]
  dict set clock_ports $start $port
  return $port
}

# Sort the scan flops by clock
set flops [dict create]
foreach clock [dict keys $chain_clocks] {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {(^|[./])u_[^./]*sync} [$inst getName]]} {
    error "scan flop [$inst getName] stands in a synchronizer"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

# Find a block's scan input behind a net, through buffers
proc block_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [string match {scan_in*} [[$iterm getMTerm] getName]]} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [block_scan_input $output]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Find each chain's ends. A top chain whose input feeds a block's scan input runs through the
# block first, as the RTL connects it, and then on from the block's scan output through the top's
# own flops to the scan output port. The scan input's net to the block stays as synthesis left it.
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set expected [tcl::mathop::+ {*}[dict values $chain_clocks]]
if {$chain_count != $expected} {
  error "$chain_count scan inputs, but $expected chains are planned"
}
set chain_ends [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [$block findBTerm "scan_in\[$chain\]"]
  set input [$source getNet]
  set block_input [block_scan_input $input]
  if {$block_input ne ""} {
    set block_output [[$block_input getInst] findITerm [string map {scan_in scan_out} [[$block_input getMTerm] getName]]]
    if {$block_output eq "NULL" || [$block_output getNet] eq "NULL"} {
      error "chain $chain enters [[$block_input getInst] getName] but leaves it by no connected scan output"
    }
    set source $block_output
    set input [$block_output getNet]
  }
  dict set chain_ends $chain [list $input [$block findBTerm "scan_out\[$chain\]"] $source]
}

# Give the centre of a flop, a port or a block pin, in microns
proc centre {object} {
  global dbu
  switch -glob -- $object {
    *dbBTerm { lassign [$object getFirstPinLocation] found x y }
    *dbITerm { lassign [$object getAvgXY] found x y }
    default {
      set box [$object getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Give the Manhattan distance between two points
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Give the position of a grid cell along a Hilbert curve of side 2^order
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

# Walk the die along a Hilbert curve on a grid of about 1.4 um (five rows), so that neighbours on
# the walk sit close and each cut of the walk covers a compact region
set die [$block getDieArea]
set die_side [expr {max([$die dx], [$die dy]) / double($dbu)}]
set order [expr {int(ceil(log($die_side / 1.4) / log(2)))}]
set step [expr {$die_side / (1 << $order)}]

# Cut each clock's walk into its chains and hand each piece to the chain with the nearest ends
set chain 0
foreach {clock count} $chain_clocks {
  set walk {}
  foreach inst [dict get $flops $clock] {
    lassign [centre $inst] x y
    lappend walk [list [hilbert_index $order [expr {int($x / $step)}] [expr {int($y / $step)}]] $inst]
  }
  set walk [lmap pair [lsort -integer -index 0 $walk] { lindex $pair 1 }]
  set total [llength $walk]
  if {$total < $count} {
    error "$total flops on $clock cannot fill $count chains"
  }

  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    lappend pieces [lrange $walk $first $last]
  }

  # Price every piece on every chain, either way round
  set offers {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set head [centre [lindex $pieces $piece 0]]
    set tail [centre [lindex $pieces $piece end]]
    for {set target $chain} {$target < $chain + $count} {incr target} {
      lassign [dict get $chain_ends $target] input sink start
      set source [centre $start]
      set end [centre $sink]
      lappend offers [list [expr {[distance $source $head] + [distance $tail $end]}] $piece $target 0]
      lappend offers [list [expr {[distance $source $tail] + [distance $head $end]}] $piece $target 1]
    }
  }

  # Take the cheapest offers first
  set placed_pieces {}
  set taken {}
  foreach offer [lsort -real -index 0 $offers] {
    lassign $offer cost piece target reverse
    if {[dict exists $placed_pieces $piece] || $target in $taken} continue
    set members [lindex $pieces $piece]
    dict set placed_pieces $piece [list $target [expr {$reverse ? [lreverse $members] : $members}]]
    lappend taken $target
  }

  dict for {piece assignment} $placed_pieces {
    lassign $assignment target members
    dict set chain_members $target $members
    dict set chain_clock $target $clock
  }
  incr chain $count
}

# Take away a buffer or tie cell that no longer drives anything, and what fed only it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} return
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Stitch each chain: scan input or block scan output, SI to QN along the walk, then the scan output
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $chain_ends $chain] net sink start
  set members [dict get $chain_members $chain]
  set length 0.0
  set previous [centre $start]
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
    set here [centre $flop]
    set length [expr {$length + [distance $previous $here]}]
    set previous $here
  }
  set length [expr {$length + [distance $previous [centre $sink]]}]

  # Give the scan output a buffer of its own where the last flop already drives a port
  if {[string match *dbBTerm* $sink] && [llength [$net getBTerms]]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_net$chain"]
    [$buffer findITerm Y] connect $net
  }

  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL"} {
    remove_unloaded $old
  }

  # Record the length in the database, where the scan shift check reads it
  odb::dbIntProperty_create $block "scan_chain_length_$chain" [llength $members]
  puts [format "Scan chain %2d (%s): %5d flops, %.2f mm of wire by the walk" $chain [dict get $chain_clock $chain] \
    [llength $members] [expr {$length / 1000}]]
}
