# Floorplan and scan check of a level

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/$design.vars.tcl

set passed 0
set failed 0

# Targets of the bank
if {$design eq "oit_bank"} {
  set start_utilization 62.0
  set max_utilization 70.0
  set planned_top_layer M6

  # Every port on the south edge, on a vertical layer below M6
  proc pin_rule {name} {
    global die_box
    list south 0 [lindex $die_box 2] {M3 M5}
  }

  # Lane clusters against the north edge, pins facing a channel, fill queue in the middle, stacked
  # register files apart, M5 straps inside the core
  proc level_checks {} {
    global rams die_box block
    lassign $die_box x0 y0 width height
    lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
    set lanes [lmap inst $rams { if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue; set inst }]
    set fill [lmap inst $rams { if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue; set inst }]
    check macro_count [expr {[llength $lanes] == 16 && [llength $fill] == 2}] "([llength $lanes] lane and [llength $fill] fill-queue register files)"
    set faults {}
    set groups [list [lrange $lanes 0 3] [lrange $lanes 4 7] [lrange $lanes 8 11] [lrange $lanes 12 15] $fill]
    foreach group $groups {
      set west [lmap inst $group { if {[$inst getOrient] ne "MY"} continue; microns [$inst getBBox] }]
      set east [lmap inst $group { if {[$inst getOrient] ne "R0"} continue; microns [$inst getBBox] }]
      if {[llength $west] != [llength $east] || [llength $west] == 0} {
        lappend faults "[[lindex $group 0] getName]: not a facing pair"
        continue
      }
      set channel [expr {[tcl::mathfunc::min {*}[lmap box $east { lindex $box 0 }]] - [tcl::mathfunc::max {*}[lmap box $west { lindex $box 2 }]]}]
      set bottom [tcl::mathfunc::min {*}[lmap box [concat $west $east] { lindex $box 1 }]]
      set top [tcl::mathfunc::max {*}[lmap box [concat $west $east] { lindex $box 3 }]]
      if {$channel < 5.0 || $top < $core_top - 0.3 || $bottom < 0.4 * $height} {
        lappend faults [format "%s: channel %.2f um, from %.2f to %.2f um" [[lindex $group 0] getName] $channel $bottom $top]
      }
    }
    check lane_clusters [expr {[llength $faults] == 0}] "([llength $groups] facing pairs against the north edge $faults)"
    set middle [expr {([lindex [microns [[lindex $fill 0] getBBox]] 0] + [lindex [microns [[lindex $fill end] getBBox]] 2]) / 2}]
    check fill_queue_middle [expr {abs($middle - $width / 2) < 0.1 * $width}] [format "(centre at %.1f um of %.1f um)" $middle $width]

    # Stacked register files need two M4 pitches between them
    set boxes [lmap inst $rams { microns [$inst getBBox] }]
    set closest Inf
    foreach lower $boxes {
      foreach upper $boxes {
        if {abs([lindex $lower 0] - [lindex $upper 0]) > 1e-3 || [lindex $upper 1] <= [lindex $lower 1]} continue
        set closest [expr {min($closest, [lindex $upper 1] - [lindex $lower 3])}]
      }
    }
    check macro_gaps [expr {$closest >= 0.096 - 1e-3}] [format "(closest stacked register files %.3f um apart, at least 0.096)" $closest]

    # M5 straps stop at the core, clear of the M5 pins on the south edge. They may reach 0.1 um past
    # it to cover the lowest rail.
    set outside 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
          if {[lindex [microns $wire] 1] < $core_bottom - 0.1} {
            incr outside
          }
        }
      }
    }
    check strap_ends [expr {$outside == 0}] "($outside M5 straps reach below the core)"
  }
}

# Targets of the top
if {$design eq "oit_top"} {
  set max_utilization 70.0
  set planned_top_layer M7

  # Fragments west of the hub, L2 and AXI south of it, register slave and scan north of the upper arm
  proc pin_rule {name} {
    global a
    switch -glob $name {
      frag_* { list west 0 $a {M4 M6} }
      clk - rst_n { list south [expr {$a - 10}] [expr {$a + 10}] {M5 M7} }
      wr* - m_axi_* { list south 0 [expr {2 * $a}] {M5 M7} }
      default { list north 0 [expr {2 * $a}] {M5 M7} }
    }
  }

  # Empty notch, bank places and orientations, channels and corridor
  proc level_checks {} {
    global block banks a dbu
    set notch [list [expr {2 * $a}] $a [expr {4 * $a}] [expr {2 * $a}]]
    set inside 0
    foreach inst [$block getInsts] {
      incr inside [overlap [microns [$inst getBBox]] $notch]
    }
    foreach row [$block getRows] {
      incr inside [overlap [microns [$row getBBox]] $notch]
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          incr inside [overlap [microns $wire] $notch]
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          incr inside [overlap [microns $shape] $notch]
        }
      }
    }
    check empty_notch [expr {$inside == 0}] "($inside shapes in x > [expr {2 * $a}], y > $a)"
    check bank_count [expr {[llength $banks] == 4}] "([llength $banks] banks)"
    if {[llength $banks] != 4} return
    set boxes [lmap inst $banks { microns [$inst getBBox] }]
    set orients [lmap inst $banks { $inst getOrient }]
    set upper [expr {[lindex $boxes 0 1] >= $a && [lindex $boxes 1 1] >= $a && [lindex $boxes 1 2] <= 2 * $a}]
    set lower [expr {[lindex $boxes 2 0] >= 2 * $a && [lindex $boxes 3 0] >= 2 * $a && [lindex $boxes 2 3] < $a && [lindex $boxes 3 3] < $a}]
    check bank_places [expr {$upper && $lower && $orients eq {R0 R0 MX MX}}] "(orientations $orients)"
    set channels [list [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}] [expr {[lindex $boxes 3 0] - [lindex $boxes 2 2]}]]
    check bank_channels [expr {[tcl::mathfunc::max {*}$channels] <= 12.0 && [tcl::mathfunc::min {*}$channels] >= 0}] [format "(%.3f and %.3f um, at most 12)" {*}$channels]
    set corridor [expr {$a - max([lindex $boxes 2 3], [lindex $boxes 3 3])}]
    check corridor [expr {$corridor >= 72.0}] [format "(%.2f um, at least 72)" $corridor]

    # Each channel between side-by-side banks lies under a soft placement blockage
    set open_channels 0
    foreach {west east} {0 1 2 3} {
      set channel [list [lindex $boxes $west 2] [lindex $boxes $west 1] [lindex $boxes $east 0] [lindex $boxes $west 3]]
      set covered 0
      foreach blockage [$block getBlockages] {
        lassign [microns [$blockage getBBox]] x0 y0 x1 y1
        if {[$blockage isSoft] && $x0 <= [lindex $channel 0] + 1e-3 && $y0 <= [lindex $channel 1] + 1e-3 \
            && $x1 >= [lindex $channel 2] - 1e-3 && $y1 >= [lindex $channel 3] - 1e-3} {
          set covered 1
        }
      }
      incr open_channels [expr {!$covered}]
    }
    check channel_blockages [expr {$open_channels == 0}] "($open_channels of 2 channels without a soft blockage)"
    set abstract_layers {}
    set master [[lindex $banks 0] getMaster]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend abstract_layers [[$shape getTechLayer] getName]
        }
      }
    }
    foreach shape [$master getObstructions] {
      lappend abstract_layers [[$shape getTechLayer] getName]
    }
    set above [lmap layer [lsort -unique $abstract_layers] { if {![regexp {^M[789]$} $layer]} continue; set layer }]
    check bank_layers [expr {[llength $above] == 0}] "(bank abstract above M6: $above)"
  }
}

# Record one result
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: ok    $name $detail"
  } else {
    incr failed
    puts "check_floorplan: FAIL  $name $detail"
  }
}

# Read the technology, the cells, the blocks and the design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef $build/../$block/$block.lef
}
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/$stage.def"}]
puts "check_floorplan: $design, $def"
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Convert a box to microns
proc microns {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Tell whether two boxes share area
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}
}

# Area of a polygon given as x y pairs
proc polygon_area {points} {
  set sum 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set sum [expr {$sum + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
      - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  expr {abs($sum) / 2}
}

# Write a box as a polygon
proc as_polygon {points} {
  if {[llength $points] != 4} {
    return $points
  }
  lassign $points x0 y0 x1 y1
  list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1
}

# Sort instances into standard cells, register files and blocks, each by name
set cells {}
set rams {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    lappend rams [list [$inst getName] $inst]
  } elseif {$master in $block_masters} {
    lappend banks [list [$inst getName] $inst]
  } else {
    lappend cells $inst
  }
}
set rams [lmap pair [lsort -dictionary -index 0 $rams] { lindex $pair 1 }]
set banks [lmap pair [lsort -dictionary -index 0 $banks] { lindex $pair 1 }]

# Check the die outline: an L of a 2:1 box without its upper-right quarter at the top, else a box
# as wide as the planned core and its margins
set die {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  foreach coordinate $point {
    lappend die [expr {$coordinate / $dbu}]
  }
}
set die_box [microns [$block getDieArea]]
lassign $die_box die_left die_bottom die_right die_top
set box_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
if {$design eq "oit_top"} {
  set a [expr {$die_top / 2}]
  set corner_found 0
  foreach {x y} $die {
    if {abs($x - 2 * $a) < 0.001 && abs($y - $a) < 0.001} {
      set corner_found 1
    }
  }
  set shape [expr {[llength $die] == 12 && abs($die_right - 4 * $a) < 0.001 && $corner_found \
    && abs([polygon_area $die] - 0.75 * $box_area) < 0.01}]
  check die_outline $shape [format "(%d corners, %.2f x %.2f um box, inner corner at (2a, a) %s)" \
    [expr {[llength $die] / 2}] $die_right $die_top [expr {$corner_found ? "found" : "missing"}]]
} else {
  set width [expr {$die_right - $die_left}]
  set rectangle [expr {abs([polygon_area $die] - $box_area) < 0.01}]
  check die_outline [expr {$rectangle && abs($width - $core_width - 2 * $core_margin) < 0.001}] \
    [format "(box %.3f x %.3f um)" $width $die_top]
  set core_outline [as_polygon [microns [$block getCoreArea]]]
}

# Check utilization: cells, taps and register files over the core less the blocks
set area 0.0
foreach inst [concat $cells $rams] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set room [polygon_area $core_outline]
foreach inst $banks {
  set master [$inst getMaster]
  set room [expr {$room - [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $area / $room}]
if {$stage eq "2_grid" && [info exists start_utilization]} {
  check start_utilization [expr {abs($utilization - $start_utilization) <= 1.5}] \
    [format "(%.1f%%, target %.1f%%)" $utilization $start_utilization]
} else {
  check utilization [expr {$utilization <= $max_utilization}] [format "(%.1f%%, at most %.1f%%)" $utilization $max_utilization]
}

# Check that every cell is placed, in the core and off the macro halos
if {$stage ne "2_grid"} {
  set unplaced 0
  set outside 0
  set intruders 0
  set keepouts {}
  foreach inst [concat $rams $banks] {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
  lassign [microns [$block getCoreArea]] cx0 cy0 cx1 cy1
  foreach inst $cells {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx0 - 1e-3 || $y0 < $cy0 - 1e-3 || $x1 > $cx1 + 1e-3 || $y1 > $cy1 + 1e-3} {
      incr outside
    }
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} continue
    foreach keepout $keepouts {
      if {[overlap $box $keepout]} {
        incr intruders
        break
      }
    }
  }
  check placed [expr {$unplaced == 0}] "($unplaced unplaced)"
  check inside_core [expr {$outside == 0}] "($outside outside the core)"
  check keepout [expr {$intruders == 0}] "($intruders cells within $macro_halo um of a macro)"
}

# Check that register files stand upright or mirrored about y, with their pins on a vertical edge
set turned [llength [lmap inst $rams { if {[$inst getOrient] in {R0 MY}} continue; set inst }]]
check macro_orientation [expr {$turned == 0}] "([llength $rams] register files, $turned turned)"

# Check that every plain flop but a synchronizer's became a scan flop with SE and SI connected
set plain 0
set scan 0
set loose 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && ![regexp {(^|[./])u_[^./]*sync} [$inst getName]]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr loose
      }
    }
  }
}
check scan_flops [expr {$plain == 0 && $scan > 0}] "($scan scan flops, $plain plain flops outside synchronizers)"
check scan_pins [expr {$loose == 0}] "($loose SE or SI pins open)"

# Check the routing layers of the settings
check routing_layers [expr {[lindex [split $signal_layers -] 1] eq $planned_top_layer}] "(signals on $signal_layers)"

# Check the side and layer of every signal pin
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$shape eq ""} {
    lappend misplaced "$name (no shape)"
    continue
  }
  lassign [microns $shape] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set layer [[$shape getTechLayer] getName]
  lassign [pin_rule $name] side low high layers
  set ok [expr {$layer in $layers}]
  switch $side {
    west { set ok [expr {$ok && $x0 < 0.001 && $y >= $low && $y <= $high}] }
    south { set ok [expr {$ok && $y0 < 0.001 && $x >= $low && $x <= $high}] }
    north { set ok [expr {$ok && $y1 > $die_top - 0.001 && $x >= $low && $x <= $high}] }
  }
  if {!$ok} {
    lappend misplaced [format "%s (%.2f %.2f %s)" $name $x $y $layer]
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "([llength $misplaced] misplaced [lrange $misplaced 0 3])"

# Check the level's own plan
level_checks

puts "check_floorplan: $design $stage: $passed passed, $failed failed"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
