# Wire extraction under one set of rules

read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Write each signal net's routed length by layer
puts "extract: measuring routed wires"
set report [open $::env(LAYERS) w]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
  }
  set fields [list [$net getName]]
  dict for {layer length} $lengths {
    lappend fields $layer [format %.3f [expr {double($length) / $units}]]
  }
  puts $report [join $fields " "]
  incr count
}
close $report
puts "extract: $count routed signal nets"

# Extract every net with the given rules
puts "extract: rules $::env(RULES)"
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
