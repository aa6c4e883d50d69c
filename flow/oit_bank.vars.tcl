# Bank settings

# Design
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set block_masters {}

# Floorplan
# The core holds four lane pairs of 17 strap pitches and the fill-queue pair of 15 side by side. The
# height is set by the floorplan stage for the target utilization, counting taps as 0.5% of the core.
set lane_pair_width 36.72
set fill_pair_width 32.4
set core_width 179.28
set core_margin 1.08
set target_utilization 62.0
set tap_share 0.5
set macro_halo 2.0

# Pins
set pin_layers {M3 M5}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set global_route_adjustments {M2-M6 0.25}

# Power grid
set m5_strap_pitch 2.16
set m6_strap_pitch 4.32

# Placement
set port_registers {}
set placement_density 0.70

# Timing repair
# Hold inside the bank reads 4 to 6 ps worse in flat timing than in the bank alone, so the bank keeps
# 12 ps in hand where the top keeps 8.
set hold_margin 12

# ECO stage
# The routed repair keeps 10 ps of setup in hand, for the nets that are routed again after it.
set eco_setup_margin 10
