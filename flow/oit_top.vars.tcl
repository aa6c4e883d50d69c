# Top settings

# Design
set macro_masters {fakeregfile_128x64}
set block_masters {oit_bank}

# Floorplan
# The die is a 2:1 box of height 2a whose upper-right quarter (x > 2a, y > a) is left out for the
# color compressor.
set a 190.08
set core_margin 1.08
set bank_margin 3.6
set bank_channel 10.08
set bank_gap 2.16
set macro_halo 2.0
set queue_channel 15.68
set queue_floor 21.6
set die_outline [list 0 0 [expr {4 * $a}] 0 [expr {4 * $a}] $a [expr {2 * $a}] $a [expr {2 * $a}] [expr {2 * $a}] 0 [expr {2 * $a}]]
set inside [expr {$a - $core_margin}]
set core_outline [list $core_margin $core_margin [expr {3 * $a + $inside}] $core_margin [expr {3 * $a + $inside}] $inside \
  [expr {$a + $inside}] $inside [expr {$a + $inside}] [expr {$a + $inside}] $core_margin [expr {$a + $inside}]]

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
# The corridor's horizontal nets need M4 and M6 nearly full, so the top keeps few of their tracks
# from the global router and more of M2, where the cell pins are.
set signal_layers M2-M7
set clock_layers M4-M7
set global_route_adjustments {M2 0.35 M3 0.2 M4 0.1 M5 0.15 M6 0.1 M7 0.1}
# Each clock net's wire is bounded to 1.5 times its pins' bounding box and 10 um more, which a
# Steiner tree of its pins stays within, so that the routers take the clock nets first. Without the
# bound, the global router led two trunk nets at the corridor's edge above bank 2 up and round the
# crowded gcells there, 114 um for 35 um and 90 um for 34 um, behind a BUFx3 and a BUFx4 that the
# tree had sized for the short wire, and the port registers below them came 64 ps late against the
# mean at SS (route run T16). With the bound they read 24 ps (route run T17). The bank keeps its
# routing without a bound: its routed tree meets its skew limits (sign-off run S-B8).
set clock_length_bound {1.5 10.0}

# Power grid
# The grid stage's straps, which placement and the clock tree see
set m5_strap_pitch 5.4
set m6_strap_pitch 5.4
set m7_strap_pitch 10.8
set m8_strap_pitch 10.8
set m9_strap_pitch 10.8
# The bank feed, built before global routing (flow/bank_feed.tcl): M8 and M9 carry no signals, so
# their straps stand twice as dense, for the four banks' current, which rises from their M6 pins
# through a cluster of M7 straps on each bank's middle, VDD and VSS in turn every half of this pitch
set feed_m8_strap_pitch 5.4
set feed_m9_strap_pitch 5.4
set feed_cluster_pitch 1.6

# Placement
# Block and register prefix pairs whose registers are pulled to the block's pins
set port_registers {u_bank0 u_port_stage0 u_bank1 u_port_stage1 u_bank2 u_corridor_stage2 u_bank3 u_corridor_stage3}
set placement_density 0.70

# Clock tree
# Trunk wires of 340 to 380 um between tree buffers were routed 60% longer than the tree had priced
# them, around the corridor's west end, and came out about 100 ps late. Tree buffers at most 100 um
# apart keep the routed tree within the skew bound.
set clock_buffer_distance 100

# Timing repair
set hold_margin 8

# ECO stage
# The routed repair keeps 10 ps of setup in hand, for the nets that are routed again after it.
set eco_setup_margin 10
# The corridor and write-out paths keep the kit update's margin of 5 % of the period (43 ps), and
# 7 ps for the nets that are routed again: their capture registers take 40 ps more of setup
# uncertainty than the clock's while the repair runs. The cells and pins are those of the kit
# margin's corridor and write-out groups.
set margin_setup 50
set margin_cells {u_port_stage2.* u_port_stage3.* u_corridor_stage2.* u_corridor_stage3.*}
set margin_through {u_bank*/node_valid u_bank*/node_data* u_bank*/node_index* u_bank*/tile_req_* u_bank*/tile_wdata*}
# Paths under 60 ps of setup give back hold padding while they keep 20 ps of hold in every scene,
# so that the corridor and write-out paths keep the kit update's margin of 5 % of the period (43 ps)
# with room for the nets that are routed again
set give_back_setup 60
set give_back_hold 20
