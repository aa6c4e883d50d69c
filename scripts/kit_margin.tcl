# Kit update margin of the top

proc fail {message} {
  puts "kit_margin: FAIL, $message"
  exit 1
}

set ::env(SIGNOFF_MODE) func
source [file dirname [info script]]/../flow/setup.tcl
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : $build}]
file mkdir $out
set table $out/kit_margin.tsv
file delete -force $table $out/kit_margin_paths.rpt
puts "kit_margin: $design at $corner in func mode"

# Take sign-off's own extraction when sign-off has judged this layout. Its record names each input
# by checksum, among them the DEF that the finish stage writes beside the database.
set spef $build/final.spef
set parasitics final.spef
set signoff_dir [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$signoff_dir ne "" && [file readable $signoff_dir/$corner.spef] && [file readable $signoff_dir/../report.json]} {
  set file [open $signoff_dir/../report.json]
  set record [read $file]
  close $file
  set def $build/final.def
  set key "\"$def\": \""
  set at [string first $key $record]
  set judged [expr {$at < 0 ? "" : [string range $record [expr {$at + [string length $key]}] [expr {$at + [string length $key] + 63}]]}]
  if {[file readable $def] && [lindex [exec sha256sum $def] 0] eq $judged} {
    set spef $signoff_dir/$corner.spef
    set parasitics signoff
  } else {
    puts "kit_margin: sign-off's parasitics in $signoff_dir are of another layout than $def"
  }
} else {
  puts "kit_margin: no parasitics of sign-off in '$signoff_dir'"
}
puts "kit_margin: parasitics from $parasitics, $spef"

foreach file [list $build/6_final.odb $spef $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_db $build/6_final.odb

# Read the wires before the constraints, as the ECO stage does, because the port budgets follow
# the clock arrivals that are loaded when the constraints are read
set ::clock_tree_built 1
read_spef $spef
source [file dirname [info script]]/../flow/timing.tcl
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
if {abs($period - 869) > 0.5} {
  fail "clk has a period of $period ps, where func mode gives 869"
}
set margin [expr {round(0.05 * $period)}]

# Check that every driver with a load has extracted wires. Extraction leaves out nets without a
# load, such as unused outputs of the register files.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  fail "cannot read the parasitics report: [lindex [split $text \n] 0]"
}
set drivers [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $text] { set name }]
if {[llength $drivers] != $count} {
  fail "the parasitics report lists [llength $drivers] of $count drivers without wires"
}
set missing 0
foreach name $drivers {
  # A driver is a cell's output pin or an input port of the top
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "cannot find the driver $name of the parasitics report"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  if {$missing < 5} {
    puts "kit_margin: no extracted wires on the net of $name"
  }
  incr missing
}
if {$missing > 0} {
  fail "$missing loaded nets have no extracted wires"
}

# Name the pins and cells of each group
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_inputs {}
foreach pin [get_pins -quiet -filter "direction == input" [lmap bank $banks { string cat $bank /* }]] {
  if {[get_name $pin] in {clk scan_en test_mode} || [string match scan_in* [get_name $pin]]} continue
  lappend bank_inputs $pin
}
set writeout_outputs [get_pins -quiet [concat {*}[lmap bank $banks {
  list $bank/node_valid $bank/node_data* $bank/node_index* $bank/tile_req_* $bank/tile_wdata*
}]]]
set corridor_cells [get_cells -quiet {u_port_stage2.* u_port_stage3.* u_corridor_stage2.* u_corridor_stage3.*}]
set stage_writeout [get_cells -quiet {u_port_stage*.top_node_* u_port_stage*.top_tile_req_* u_port_stage*.top_tile_wdata*}]

# Define each group as a list of searches by -from, -through and -to:
#   crossbar_to_bank  into a data input of a bank, from the port stages of banks 0 and 1 and the
#                     corridor stages of banks 2 and 3
#   corridor          from or to a register of the port or corridor stages of banks 2 and 3, which
#                     stand along the corridor, except the paths into or out of a bank
#   writeout          out of a bank's node and head-tile write ports, from the port stages' node and
#                     head-tile registers into the write-out queue, the write ports and the AXI
#                     master, and from the queue into the write ports
# A path may belong to two groups, such as a node of bank 3 from its port stage into the write-out
# queue, which runs along the corridor too.
set groups [dict create]
dict set groups crossbar_to_bank [list [list -to $bank_inputs]]
dict set groups corridor [list [list -from $corridor_cells] [list -to $corridor_cells]]
dict set groups writeout [list \
  [list -through $writeout_outputs] \
  [list -from $stage_writeout -to [get_cells -quiet {u_writeout_queue.* u_write_port*.* u_control.u_axi_master.*}]] \
  [list -from [get_cells -quiet u_writeout_queue.*] -to [get_cells -quiet u_write_port*.*]]]

# Corridor paths that end at a bank input or leave a bank output are bank port paths, which the
# other two groups hold
proc in_corridor {startpoint endpoint} {
  expr {![string match u_bank*/* $startpoint] && ![string match u_bank*/* $endpoint]}
}

# Collect the worst path to each endpoint of a group. A search whose pattern matched nothing is
# skipped, because an empty -from or -to would take in every path of the design.
proc group_ends {name searches} {
  set ends [dict create]
  foreach search $searches {
    if {0 in [lmap {option objects} $search { llength $objects }]} {
      puts "kit_margin: a search of $name names no pin or cell: [lmap {option objects} $search { set option }]"
      continue
    }
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set startpoint [get_full_name [get_property $path startpoint]]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$name eq "corridor" && ![in_corridor $startpoint $endpoint]} continue
      if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 0]} {
        dict set ends $endpoint [list $slack $startpoint]
      }
    }
  }
  return $ends
}

set rows {}
set failed 0
set paths_report [open $out/kit_margin_paths.rpt w]
dict for {name searches} $groups {
  set ends [group_ends $name $searches]
  if {[dict size $ends] == 0} {
    puts "kit_margin: $name matches no timed path"
    lappend rows [list $name 0 - - - - $parasitics]
    set failed 1
    continue
  }
  set ranked [lsort -real -index 1 [lmap {endpoint value} $ends { list $endpoint {*}$value }]]
  lassign [lindex $ranked 0] worst_endpoint worst startpoint
  set under 0
  puts $paths_report "Endpoints of $name under $margin ps"
  foreach end $ranked {
    lassign $end endpoint slack from
    if {$slack >= $margin} break
    puts $paths_report [format "  %7.2f  %s  from  %s" $slack $endpoint $from]
    incr under
  }
  puts [format "kit_margin: %-16s %6d endpoints, worst %7.2f ps, %5d under %d ps, from %s to %s" \
    $name [dict size $ends] $worst $under $margin $startpoint $worst_endpoint]
  lappend rows [list $name [dict size $ends] [format %.2f $worst] $under $startpoint $worst_endpoint $parasitics]
  if {$worst < $margin} {
    set failed 1
  }
  puts $paths_report "\nWorst path of $name"
  with_output_to_variable text {
    report_checks -from $startpoint -to $worst_endpoint -path_delay max -fields {slew cap fanout} -digits 1
  }
  puts $paths_report $text
}
close $paths_report

set file [open $table.part w]
puts $file [join {group endpoints worst_ps under_margin startpoint endpoint parasitics} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
file rename -force $table.part $table
puts "kit_margin: wrote $table"

if {$failed} {
  puts "kit_margin: FAIL, a group matches no path or keeps less than $margin ps"
  exit 1
}
puts "kit_margin: PASS, every group keeps $margin ps"
