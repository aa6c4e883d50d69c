# Flat timing of the top and its banks

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set layout $::env(LAYOUT)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
puts "flat_timing: $mode mode at $corner"

# Stop with the reason
proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# Check the inputs
set inputs [list $::env(SDC)]
foreach level {oit_bank oit_top} {
  lappend inputs $layout/$level/final.v $layout/$level/final.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the corner's cells and the register files
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top over the bank's netlist
read_verilog $layout/oit_bank/final.v
read_verilog $layout/oit_top/final.v
if {![link_design oit_top]} {
  fail "the top did not link"
}

# Only fill and tap cells, which have no timing view, may become empty boxes
set masters [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
  if {[get_lib_cells -quiet */$master] ne ""} continue
  if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
    fail "$master has no timing view"
  }
}
puts "flat_timing: linked [dict size $masters] cell types"

# Read the extracted wires of each bank copy and of the top
foreach bank $banks {
  read_spef -path $bank $layout/oit_bank/final.spef
}
read_spef $layout/oit_top/final.spef

# Check that every net with a load has parasitics. Unused outputs of adders and register files
# drive nets without loads, which extraction leaves out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing [dict create top 0]
foreach bank $banks {
  dict set missing $bank 0
}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  set region top
  foreach other [concat [list $name] [lmap other [get_pins -quiet -of_objects $net] { get_full_name $other }]] {
    if {[regexp {^(u_bank[0-3])/} $other -> bank]} {
      set region $bank
      break
    }
  }
  dict incr missing $region
  if {[dict get $missing $region] <= 5} {
    puts "flat_timing: no parasitics on the net of $name"
  }
}
dict for {region count} $missing {
  puts "flat_timing: $region has $count loaded nets without parasitics"
}
if {[tcl::mathop::+ {*}[dict values $missing]] > 0} {
  fail "nets without parasitics"
}

# Count the port budgets from the registers that the top's own timing counts from
set reference_file $::env(REFERENCE)
if {![file readable $reference_file]} {
  fail "cannot read $reference_file"
}
set ::port_reference [dict create]
set reference [open $reference_file]
foreach line [split [read -nonewline $reference] \n] {
  if {![regexp {^(\S+) (\S+)$} $line -> clock pin]} {
    fail "cannot parse '$line' in $reference_file"
  }
  if {[get_pins -quiet $pin] eq ""} {
    fail "no pin $pin for $clock"
  }
  dict set ::port_reference $clock $pin
}
close $reference
foreach clock {clk hclk} {
  if {![dict exists $::port_reference $clock]} {
    fail "$reference_file names no register for $clock"
  }
  puts "flat_timing: port budgets of $clock count from [dict get $::port_reference $clock]"
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Shift mode leaves out the removal check of the core reset synchronizer's stages from rst_n, because
# test_mode selects rst_n past them. Hold the constraints to that reason: in shift mode, with rst_n held
# at 0 and then at 1, no timed path may run from the stages to a register or port outside the
# synchronizer. Both values are needed, because synthesis may build the bypass with a term that rst_n
# and a stage share, which a changing rst_n keeps open to timing although it cannot pass a stage's value.
if {$mode eq "shift"} {
  set stages [get_cells -quiet u_reset_sync.*]
  if {[llength $stages] < 2} {
    fail "found [llength $stages] core reset synchronizer stages"
  }
  set escaping 0
  foreach value {0 1} {
    set_case_analysis $value [get_ports rst_n]
    foreach side {max min} {
      foreach path [find_timing_paths -from $stages -path_delay $side -group_path_count 1000 \
          -endpoint_path_count 1 -unconstrained] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![string match u_reset_sync.* $endpoint]} {
          if {$escaping < 5} {
            puts "flat_timing: with rst_n at $value, a path runs from the core reset synchronizer to $endpoint"
          }
          incr escaping
        }
      }
    }
    unset_case_analysis [get_ports rst_n]
  }
  if {$escaping > 0} {
    fail "$escaping timed paths leave the core reset synchronizer in shift mode"
  }
  puts "flat_timing: with rst_n at 0 or 1, no timed path leaves the core reset synchronizer"
}

# Report the worst paths
set prefix $::env(OUT)/${mode}_$corner
file mkdir $::env(OUT)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $prefix.paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $prefix.paths.rpt

# Report the totals
set figures [dict create]
foreach {side check} {max setup min hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  regexp {(-?[0-9.]+)\s*$} $text -> worst
  with_output_to_variable text { report_tns -$side -digits 2 }
  regexp {(-?[0-9.]+)\s*$} $text -> total
  dict set figures $check [list $worst $total]
  puts "flat_timing: $check WNS $worst ps, TNS $total ps"
}

# Split the endpoints by level and bank copy, and list the failing ones. An endpoint in several
# path groups counts once, with its worst slack.
set failures [open $prefix.failing.rpt w]
foreach {side check} {max setup min hold} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
  }
  set slacks [dict create]
  foreach {line endpoint slack} [regexp -all -inline -line {^(\S+) .*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  foreach {endpoint slack} [lsort -real -stride 2 -index 1 [dict get $slacks]] {
    if {$slack >= 0} break
    puts $failures [format "%-6s %9.2f %s" $check $slack $endpoint]
  }
  set regions [dict create]
  dict for {endpoint slack} $slacks {
    set region [expr {[regexp {^(u_bank[0-3])/} $endpoint -> bank] ? $bank : "top"}]
    dict lappend regions $region $slack
  }
  foreach region [concat top $banks] {
    set region_slacks [dict get $regions $region]
    set failing [lsearch -all -inline -regexp $region_slacks {^-}]
    puts [format "flat_timing: %s %-7s %6d endpoints, worst %8.2f ps, %5d failing, TNS %10.2f ps" $check $region \
      [llength $region_slacks] [tcl::mathfunc::min {*}$region_slacks] [llength $failing] [tcl::mathop::+ 0 {*}$failing]]
  }
}
close $failures

# Report the worst paths across each bank copy's boundary
set crossings $prefix.crossings.rpt
close [open $crossings w]
foreach bank $banks {
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $bank/*]
    set pins [lsearch -all -inline -not -exact $pins [get_pins $bank/clk]]
    foreach {side check} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
          -fields {slew cap fanout} -digits 1
      }
      set report [open $crossings a]
      puts $report "$check through the ${direction}s of $bank\n$text"
      close $report
      set slacks [lmap {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text] { set slack }]
      puts [format "flat_timing: %s through %s %ss, worst %.1f ps" $check $bank $direction [tcl::mathfunc::min {*}$slacks]]
    }
  }
}

# List registers that no clock reaches and endpoints left untimed
check_setup -verbose -no_clock -unconstrained_endpoints > $prefix.untimed.rpt
set report [open $prefix.untimed.rpt]
set untimed [llength [regexp -all -inline -line {^\s+\S+} [read $report]]]
close $report
puts "flat_timing: $untimed untimed clock pins and endpoints, listed in $prefix.untimed.rpt"

# Write the figures for the run record
set summary [open $prefix.summary w]
puts $summary [concat $mode $corner [dict get $figures setup] [dict get $figures hold]]
close $summary

# Fail on negative slack unless the run only records it
set negative [expr {[lindex [dict get $figures setup] 0] < 0 || [lindex [dict get $figures hold] 0] < 0}]
if {$negative && [info exists ::env(FLAT_ALLOW_NEGATIVE)] && $::env(FLAT_ALLOW_NEGATIVE) eq "1"} {
  puts "flat_timing: negative slack recorded in $mode mode at $corner"
} elseif {$negative} {
  fail "negative slack in $mode mode at $corner"
} else {
  puts "flat_timing: PASS, $mode mode at $corner"
}
