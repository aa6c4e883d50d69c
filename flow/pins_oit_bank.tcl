# Bank pin placement

# Keep every port on the south edge, so that one master serves R0 and MX copies
exclude_io_pin_region -region left:* -region right:* -region top:*

# Put each lane's ports under its macro pair
set lane_index 0
foreach span $lane_spans {
  lassign $span left right
  set ports [get_ports [list lane_valid[$lane_index] lane_credit[$lane_index]]]
  for {set bit [expr {96 * $lane_index}]} {$bit < 96 * ($lane_index + 1)} {incr bit} {
    lappend ports [get_ports lane_data[$bit]]
  }
  set_io_pin_constraint -pin_names $ports -region bottom:[format %.3f $left]-[format %.3f $right]
  incr lane_index
}

# Bring the clock in at the middle of the edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports clk] -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance 2.0
