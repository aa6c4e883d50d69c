# Bank partition constraints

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

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 869 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10% where the standard cells take 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Scan control
# Layout leaves scan_en free, so that repair also sees the shift paths. Sign-off holds it in each mode.
if {$mode eq "shift"} {
  # Shift holds scan_en high, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
  # Functional mode holds scan_en low, which keeps the clock gates' test enables and the scan multiplexers off.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets at the partition ports
#
# Every bank port is registered inside the bank and on the top side, so each port path joins one top
# register and one bank register. The top's share (at the slow corner, 5% late derate) is:
#   clock to output of a top scan flop (SDFH, 5 fF and 40 ps clock slew)      140 ps
#   repeated wire from the hub or the corridor register to the bank pin     110 ps (about 200 um on M4 and M5)
#   skew allowed between port registers and the mean clock arrival          30 ps
# An input therefore arrives 280 ps after the mean clock edge, rounded up to 300 ps, and the bank keeps
# 869 - 300 - 25 = 544 ps from the pin to its input register.
# An output must leave room for the wire (110 ps), the top register's setup (50 ps, scan flop) and the
# skew (30 ps), so it is due 190 ps before the edge, rounded up to 250 ps.
# Banks 2 and 3 have a corridor register of the top between the hub and the bank, so their wire is no
# longer than that of banks 0 and 1.
if {$mode eq "shift"} {
  set input_budget 2000
  set output_budget 2000
} else {
  set input_budget 300
  set output_budget 250
}
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable in layout
# scan_en changes only between test phases, so layout bounds it like a static input. One core period
# covers the scan enable tree, and hold has no meaning.
if {$mode eq "layout"} {
  set_max_delay -ignore_clock_latency 869 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
