# Banned cells planted in a copy of a routed level

set out $::env(OUT)
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

proc first_of {block master skip} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [$inst getName] ni $skip} {
      return $inst
    }
  }
  error "plant: no $master in the design"
}

# Swap two cells to their banned xp33 twins in place, keeping their wires
set planted {}
foreach {allowed banned} {AOI22xp5_ASAP7_75t_R AOI22xp33_ASAP7_75t_R OAI21xp5_ASAP7_75t_R OAI21xp33_ASAP7_75t_R} {
  set inst [first_of $block $allowed $planted]
  $inst swapMaster [$db findMaster $banned]
  lappend planted [$inst getName]
  puts "plant: [$inst getName] $allowed swapped to $banned"
}

# Rebuild two cells as six-input cells whose third pair is tied off, so that the function stays
proc plant_wide {block allowed wide tie tie_pin} {
  global db planted
  set inst [first_of $block $allowed $planted]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set constant [odb::dbNet_create $block ${name}_tie]
  set tie_cell [odb::dbInst_create $block [$db findMaster $tie] ${name}_tie]
  $tie_cell setLocation $x $y
  $tie_cell setPlacementStatus PLACED
  [$tie_cell findITerm $tie_pin] connect $constant
  set cell [odb::dbInst_create $block [$db findMaster $wide] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$cell findITerm $pin] connect $net
  }
  [$cell findITerm C1] connect $constant
  [$cell findITerm C2] connect $constant
  lappend planted $name ${name}_tie
  puts "plant: $name $allowed rebuilt as $wide with C1 and C2 on $tie"
}
plant_wide $block AOI22xp5_ASAP7_75t_R AOI222xp33_ASAP7_75t_R TIELOx1_ASAP7_75t_R L
plant_wide $block OAI22xp5_ASAP7_75t_R OAI222xp33_ASAP7_75t_R TIEHIx1_ASAP7_75t_R H

# Legalize the planted cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $planted || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the nets of the rebuilt cells, which the ECO routes again
set cleared 0
foreach name [lrange $planted 2 end] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
puts "plant: [llength $planted] cells planted, wires of $cleared nets taken off"

file mkdir $out
write_db $out/6_final.odb
write_verilog $out/final.v

