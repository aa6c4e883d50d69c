# Bank feed: build the level's grid again, with the hardened blocks' own straps, before global routing
#
# The grid stage builds the grid that placement and the clock tree see. The feed adds straps only
# above the cells' layers: a cluster of M7 straps on each bank's middle, and M8 and M9 twice as dense,
# which carry no signals. Built at the grid stage (route run T14), the same grid moved the placement,
# and the routed top then missed its slew limit on 151 pins and could not be closed; built here, the
# placement and the tree stay those of the grid stage. pdngen does not add straps among a grid that
# stands, so the supply nets' straps and pins are taken off and the whole grid is built again.

set feed_block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$feed_block findNet $name]
  if {$net eq "NULL"} {
    error "bank feed: no supply net $name"
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set bank_feed 1
source [file dirname [info script]]/pdn_$design.tcl
pdngen
