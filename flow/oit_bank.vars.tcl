# Bank settings

# Design
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set block_masters {}

# Floorplan
# The core width holds five facing register-file pairs of 32.4 um and 0.728 um to spare. The height
# is set by the floorplan stage for the target utilization, counting taps as 0.5% of the core.
set core_width 163.728
set core_margin 1.08
set target_utilization 62.0
set tap_share 0.5
set macro_halo 2.0

# Pins
set pin_layers {M3 M5}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set m5_strap_pitch 2.16
set m6_strap_pitch 4.32

# Placement
set port_registers {}
set placement_density 0.70
