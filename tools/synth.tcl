# Synthesis at the slow corner

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $results
file delete -force $results/synth.v $results/stages

set_thread_count $::env(NUM_THREADS)

# Level settings
# The leakage price holds SLVT under a quarter of the cells. The top's corridor and write-out nets take
# most of the kit update's added capacitance, so the top is built with 5% of the period to spare. The
# bank's issue paths have no such room, and a missed aim would relax every path of the clock.
set effort high
set leak_price 0.1
set margin 0
if {$design eq "oit_top"} {
  set margin 0.05
}
set hierarchy flat
foreach name {effort leak_price margin hierarchy} {
  if {[info exists ::env(SYNTH_[string toupper $name])]} {
    set $name $::env(SYNTH_[string toupper $name])
  }
}

# Read the slow corner in three Vts
# The macros come last because the first library sets the units (ps and fF).
puts "synth: reading libraries"
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Bar cells that layout or the kit update rule out
# DFFHQx4 has no scan twin, and scan flops come only from scan insertion.
# The kit update bans every xp33 cell and every AOI or OAI cell of six inputs or more.
set_dont_use {
  DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp33_ASAP7_75t_*
  AOI222* AOI33x* AOI321* AOI322* AOI331* AOI332* AOI333*
  OAI222* OAI33x* OAI321* OAI322* OAI331* OAI332* OAI333*
}

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Estimate the layout
# Port budgets count from the mean clock arrival at the registers, so the clock tree adds no latency
# at the ports. Without latency 0 an output would lose the whole depth of the tree.
set_layout_estimate -figures [list leak_price $leak_price latency 0 derate $margin]

# Keep the units that placement looks for by name
# Logic is still optimised across their borders and only grouped into them afterwards.
if {$hierarchy eq "across"} {
  set_keep_hierarchy -all -across -min_size 500
}

# Read the RTL
puts "synth: reading the RTL of $design"
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  set blackboxes $::env(BLACKBOXES)
}
set rtl_options {}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

puts "synth: building $design"
synthesize -effort $effort -stages $results/stages

# Write the reports
report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_stat.txt
report_checks -path_count 20 > $results/synth_checks.txt
report_estimate -path_count 4 > $results/synth_estimate.txt

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts macro
  }
}
set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / max($standard, 1)}]
set report [open $results/synth_vt.txt w]
puts $report "cells $standard"
puts $report "macros [dict get $counts macro]"
foreach vt {R L SL} {
  puts $report [format "%-4s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($standard, 1)}]]
}
close $report
puts [format "synth: %d cells, SLVT %.1f%%, worst slack %s ps" $standard $share [worst_slack]]

# Stop on a Vt mix over the leakage budget
# The netlist is not written, so make does not take the failed run as done.
if {$share > 25.0} {
  puts [format "synth: SLVT share %.1f%% is over the 25%% budget" $share]
  exit 1
}

write_netlist -flat -paths $results/synth.v
puts "synth: wrote $results/synth.v"
