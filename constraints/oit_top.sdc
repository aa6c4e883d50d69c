# Top level constraints

# Pick the mode (func, shift or layout)
set mode func
foreach name {MODE SIGNOFF_MODE} {
  if {[info exists ::env($name)]} {
    set mode $::env($name)
  }
  if {[info exists ::$name]} {
    set mode [set ::$name]
  }
}

source /opt/signoff/sdc.tcl

# Clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name clk -period 869 [get_ports clk]
  create_clock -name hclk -period 2000 [get_ports hclk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% where the standard cells take 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Scan control
# Layout leaves scan_en and test_mode free, so that repair also sees the shift paths. Sign-off holds
# them in each mode.
if {$mode eq "shift"} {
  # Shift holds scan_en high, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  # Scan takes the resets straight from the pins, past the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Functional mode holds scan_en low, which keeps the clock gates' test enables and the scan multiplexers off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode releases the resets through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Group the ports
# Chains 0 to 15 shift on clk and chain 16 on hclk.
set stream_inputs [get_ports -filter "direction == input" frag_*]
set stream_outputs [get_ports -filter "direction == output" frag_*]
set memory_inputs [get_ports -filter "direction == input" {wr0_* wr1_* m_axi_*}]
set memory_outputs [get_ports -filter "direction == output" {wr0_* wr1_* m_axi_*}]
set bus_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs [get_ports {scan_in[16]}]
set fabric_scan_outputs [get_ports {scan_out[16]}]

# Flat timing names the registers that the top's own timing counts from, because the banks' registers
# would move the mean
if {[info exists ::port_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set fabric [list -clock hclk -reference_pin [get_pins [dict get $::port_reference hclk]]]
} else {
  set core [at_mean_arrival clk]
  set fabric [at_mean_arrival hclk]
}

if {$mode eq "shift"} {
  # Shift budgets
  # rst_n is driven in step with clk by the tester while test_mode bypasses the synchronizer.
  set core_inputs [concat $stream_inputs $memory_inputs $core_scan_inputs [get_ports rst_n]]
  set core_outputs [concat $stream_outputs $memory_outputs $core_scan_outputs]
  set fabric_inputs [concat $bus_inputs $fabric_scan_inputs]
  set fabric_outputs [concat $bus_outputs $fabric_scan_outputs]
  set_input_delay {*}$core -max 2000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 2000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$fabric -max 2000 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$fabric -max 2000 $fabric_outputs
  set_output_delay {*}$fabric -min 0 $fabric_outputs

  # Core reset synchronizer
  # test_mode selects rst_n past the synchronizer, so nothing reads the synchronizer's stages in this
  # mode, and their removal check from rst_n has no meaning. Flat timing fails if a timed path leaves
  # the stages in this mode.
  set_false_path -hold -from [get_ports rst_n] -to [get_cells u_reset_sync.*]
} else {
  # Fragment stream, west edge
  set_input_delay {*}$core -max 435 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs
  set_output_delay {*}$core -max 435 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  # L2 write ports and AXI4 master, south edge
  set_input_delay {*}$core -max 350 $memory_inputs
  set_input_delay {*}$core -min 0 $memory_inputs
  set_output_delay {*}$core -max 350 $memory_outputs
  set_output_delay {*}$core -min 0 $memory_outputs

  # AHB-Lite slave, north edge
  # hresetn is released in step with hclk, as AHB requires, so it takes the budget of the bus.
  set_input_delay {*}$fabric -max 900 $bus_inputs
  set_input_delay {*}$fabric -min 0 $bus_inputs
  set_output_delay {*}$fabric -max 900 $bus_outputs
  set_output_delay {*}$fabric -min 0 $bus_outputs

  # Scan ports, north edge
  # They carry no function in this mode. A chain may run straight from a bank's scan port across the die
  # to the top's, so the tester's side keeps 100 ps and the wiring gets the rest of the period.
  set_input_delay {*}$core -max 100 $core_scan_inputs
  set_input_delay {*}$core -min 0 $core_scan_inputs
  set_output_delay {*}$core -max 100 $core_scan_outputs
  set_output_delay {*}$core -min 0 $core_scan_outputs
  set_input_delay {*}$fabric -max 100 $fabric_scan_inputs
  set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
  set_output_delay {*}$fabric -max 100 $fabric_scan_outputs
  set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

  # Core reset
  # rst_n is asserted asynchronously. It clears the core reset synchronizer and, through the port gating,
  # reaches some datapath registers in the same cycle, whose values are discarded while reset lasts. Two
  # core periods bound these paths, and removal needs no check on an asynchronous clear.
  set_max_delay -ignore_clock_latency 1738 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# Test inputs in layout
# scan_en and test_mode change only between test phases and reach both clock domains, so layout bounds
# them like static inputs, and hold has no meaning. One core period covers the scan enable tree.
# test_mode gets two, because it reaches the port gating of frag_ready, the write ports and AXI through
# the reset synchronizer's bypass, and those outputs keep their output delays.
if {$mode eq "layout"} {
  set_max_delay -ignore_clock_latency 869 -from [get_ports scan_en]
  set_max_delay -ignore_clock_latency 1738 -from [get_ports test_mode]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Clock domain crossings
# clk and hclk are asynchronous. Each path between them is bounded below, and the rest stay timed, so a
# new crossing that bypasses the register crossing shows up as a failing path. The patterns follow the
# register names of oit_sync and oit_reg_crossing, so rename those registers together with this file.

# Synchronizer first stages
# The request, acknowledge and core-ready toggles may arrive at any phase of the capturing clock. One core
# period bounds the wire, and hold is meaningless at an asynchronous first stage.
set first_stages [get_pins *_sync.stage1*/D]
set_max_delay -ignore_clock_latency 869 -from [get_clocks hclk] -to $first_stages
set_false_path -hold -from [get_clocks hclk] -to $first_stages
set_max_delay -ignore_clock_latency 869 -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Held request words
# They are loaded on hclk together with the request toggle and stay unchanged until the acknowledge has
# returned, so the core reads them two clk edges after the synchronized request at the earliest.
set held_request [get_cells {*.held_write* *.held_addr* *.held_wdata*}]
set_max_delay -ignore_clock_latency 869 -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Held read data
# It is loaded on clk before the acknowledge toggles and is read on hclk only after that toggle has passed
# the synchronizer.
set held_read [get_cells *.held_rdata*]
set_max_delay -ignore_clock_latency 869 -from $held_read -to [get_clocks hclk]
set_false_path -hold -from $held_read -to [get_clocks hclk]
