# Top pin placement

set hub_width [expr {2 * $a}]

# Fragment stream on the hub's west edge
set_io_pin_constraint -pin_names [get_ports frag_*] -region left:0-[expr {$a - 2}]

# Write port 0, the AXI master and write port 1 along the hub's south edge, west to east
set write_span [expr {0.3 * $hub_width}]
set_io_pin_constraint -pin_names [get_ports wr0_*] -region bottom:0-$write_span
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region bottom:$write_span-[expr {$hub_width - $write_span}]
set_io_pin_constraint -pin_names [get_ports wr1_*] -region bottom:[expr {$hub_width - $write_span}]-$hub_width

# Clock and reset at the middle of the hub's south edge
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$a - 3}]-[expr {$a + 3}]

# Register slave, fabric clock and scan on the north edge
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn scan_* test_mode}] -region top:0-$hub_width

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0
