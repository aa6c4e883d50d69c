# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps from M5 up to M9, whose straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_strap_pitch -offset 2.0
if {$bank_feed} {
  set m8_pitch $feed_m8_strap_pitch
  set m9_pitch $feed_m9_strap_pitch
} else {
  set m8_pitch $m8_strap_pitch
  set m9_pitch $m9_strap_pitch
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than the defaults, which break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the banks' M6 supply pins from the M7 straps above them. At the grid stage these are the
# core's straps. The bank feed (flow/bank_feed.tcl, before global routing) builds the grid again with
# M7 straps of the banks' own, which take the place of the core's over each bank. Sign-off's drop
# check hangs a hardened block's whole current on one node at the block's middle, which meets each of
# the block's pins at the pin's middle. With the core's straps 4.6 and 6.2 um from there, the drop
# read 4.83 % at bank 2's node, most of it on the M6 pins between the middle and the vias (run
# S-T3). So a cluster of straps stands on each bank's middle, VDD and VSS in turn, VDD on the middle
# line; the other straps keep the core's pitch, in pairs 5.4 um each side of the middle and every
# 10.8 um from there. M7 takes no wider strap than 0.544 um.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $block_masters -halo 0
if {$bank_feed} {
  set bank_master [[ord::get_db] findMaster [lindex $block_masters 0]]
  set bank_middle [expr {[$bank_master getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch $feed_cluster_pitch -number_of_straps 5 \
    -offset [expr {$bank_middle - 2 * $feed_cluster_pitch}] -nets VDD
  add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch $feed_cluster_pitch -number_of_straps 6 \
    -offset [expr {$bank_middle - 2.5 * $feed_cluster_pitch}] -nets VSS
  add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_strap_pitch \
    -offset [expr {fmod($bank_middle - $m7_strap_pitch / 2 - 0.4, $m7_strap_pitch)}]
}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
if {$bank_feed} {
  add_pdn_connect -grid banks -layers {M7 M8}
}

# Feed the queue register files' M4 supply pins through straps of their own on M5 to M7, up to the
# M8 straps. Each draws up to 13 mA, which the core grid's one or two M5 straps across its 8.36 um
# width could not carry within the drop limit. The grid keeps half the rows' halo, so that the
# rails beside a register file still reach the core grid's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.288 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}
