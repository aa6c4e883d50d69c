# Top macro and bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort instances by name
proc sort_by_name {insts} {
  set named [lmap inst $insts { list [$inst getName] $inst }]
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# Find the banks and the write-out queue's register files. Sorted by name, each queue bank's
# five register files stand together.
set banks {}
set queue {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    oit_bank { lappend banks $inst }
    fakeregfile_128x64 { lappend queue $inst }
  }
}
if {[llength $banks] != 4 || [llength $queue] != 20} {
  error "expected 4 banks and 20 queue register files, found [llength $banks] and [llength $queue]"
}
set banks [sort_by_name $banks]
set queue [sort_by_name $queue]

# Check that two banks and their channel fill an arm
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set arm_width [expr {2 * $bank_margin + 2 * $bank_width + $bank_channel}]
if {abs($arm_width - 2 * $a) > 0.001} {
  error "two banks of $bank_width um and a channel of $bank_channel um need an arm of $arm_width um, not [expr {2 * $a}]"
}
set corridor [expr {$a - $bank_gap - $bank_height}]
puts [format "Bank %.3f x %.3f um, corridor and north strip %.2f um" $bank_width $bank_height $corridor]

# Place banks 0 and 1 above the hub with their pins south, banks 2 and 3 under the notch mirrored
# so that their pins face north into the corridor
set second [expr {$bank_margin + $bank_width + $bank_channel}]
set bank_places [list \
  [list $bank_margin [expr {$a + $bank_gap}] R0] \
  [list $second [expr {$a + $bank_gap}] R0] \
  [list [expr {2 * $a + $bank_margin}] $bank_gap MX] \
  [list [expr {2 * $a + $second}] $bank_gap MX]]
foreach bank $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# Line the queue banks up along the hub's south side in facing pairs, queue bank 0 to the west,
# so that write port 0 drains the west half and write port 1 the east half. Pairs start on the
# M5 strap pitch from the core edge, so that every macro sees the straps at the same place.
set macro_width 8.36
set pair_width [expr {2 * $macro_width + $queue_channel}]
set pairs [expr {[llength $queue] / 2}]
set x [expr {$core_margin + floor((2 * $a - $pairs * $pair_width) / 2 / $m5_strap_pitch) * $m5_strap_pitch}]
foreach {left right} $queue {
  place_macro -macro_name [$left getName] -location [list $x $queue_floor] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $macro_width + $queue_channel}] $queue_floor] -orientation R0
  set x [expr {$x + $pair_width}]
}

# Fix every block and macro where it stands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# Block placement softly in the channels between side-by-side banks. The placer filled them with
# crossbar registers and their gated clock trees, which the router could not get past. Repair
# buffers may still go there.
foreach {west east} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
  puts [format "Soft blockage over the channel from %.3f to %.3f um" \
    [expr {[$west_box xMax] / double($dbu)}] [expr {[$east_box xMin] / double($dbu)}]]
}
