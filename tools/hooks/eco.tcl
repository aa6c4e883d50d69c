# Repair options of the layout tool for the ECO stage on the routed database

# Setup repair keeps the cells where they stand, sizes them only up, and leaves out its finish, which
# may change the clock tree. Resized cells then stay on their wires' ends, and the built tree stays.
set eco_setup_options {-skip_size_down -skip_last_gasp -skip_cell_moves}

# Hold repair pads only the ends that miss the margin. Without this option it also pads ends that
# already meet the margin, and on the routed top it added 10,750 buffers where 96 mended every miss.
set eco_hold_options {-hold_missed_only}
