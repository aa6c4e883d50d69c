# Bank macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Sort instances by name
proc sort_by_name {insts} {
  set named [lmap inst $insts { list [$inst getName] $inst }]
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# Find the macros. Sorted by name, each lane's four register files stand together.
set lane_rams {}
set fill_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend lane_rams $inst }
    fakeregfile_128x64 { lappend fill_rams $inst }
  }
}
if {[llength $lane_rams] != 16 || [llength $fill_rams] != 2} {
  error "expected 16 lane and 2 fill-queue register files, found [llength $lane_rams] and [llength $fill_rams]"
}
set lane_rams [sort_by_name $lane_rams]
set fill_rams [sort_by_name $fill_rams]
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend lanes [lrange $lane_rams [expr {4 * $lane}] [expr {4 * $lane + 3}]]
}

# Give each lane pair and the fill-queue pair its width from the settings. Pair widths are whole
# numbers of M5 strap pitches, so that no strap lands on a macro edge, and heights snap to the
# 0.048 um M4 pitch of the macro pins.
set macro_width 8.36
set pair_widths [list $lane_pair_width $lane_pair_width $fill_pair_width $lane_pair_width $lane_pair_width]
set needed [tcl::mathop::+ {*}$pair_widths]
if {$needed > $core_right - $core_left + 0.001} {
  error "five macro pairs need $needed um, the core has [expr {$core_right - $core_left}] um"
}
foreach width [lsort -unique $pair_widths] {
  if {abs($width / $m5_strap_pitch - round($width / $m5_strap_pitch)) > 1e-6} {
    error "pair width $width um is not a whole number of $m5_strap_pitch um strap pitches"
  }
  puts [format "Macro pair %.2f um, channel %.2f um" $width [expr {$width - 2 * $macro_width}]]
}

# Place a column of macros with its pins facing the channel. Stacked macros stand two M4 pitches
# apart, because their M4 shapes break the spacing rule edge to edge.
proc place_column {insts x top orientation} {
  set y $top
  foreach inst $insts {
    set height [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
    set y [expr {floor(($y - $height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y - 0.096}]
  }
}

# Place lanes 0 and 1, the fill queue, then lanes 2 and 3 from west to east
set groups [list [lindex $lanes 0] [lindex $lanes 1] $fill_rams [lindex $lanes 2] [lindex $lanes 3]]
set lane_spans {}
set x $core_left
foreach group $groups pair_width $pair_widths {
  set half [expr {[llength $group] / 2}]
  set channel [expr {$pair_width - 2 * $macro_width}]
  place_column [lrange $group 0 [expr {$half - 1}]] $x $core_top MY
  place_column [lrange $group $half end] [expr {$x + $macro_width + $channel}] $core_top R0
  if {$group ne $fill_rams} {
    lappend lane_spans [list $x [expr {$x + $pair_width}]]
  }
  set x [expr {$x + $pair_width}]
}

# Fix every macro where it stands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
