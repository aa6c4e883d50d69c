#!/usr/bin/env tclsh
# SLVT share of the levels

# Count the cells of each threshold voltage in each netlist given. Physical cells (taps, fillers,
# decaps) have no function and are not counted. A level that another netlist instantiates counts
# once per copy in the total.
set limit 25.0
if {[llength $argv] == 0} {
  puts stderr "usage: slvt_share.tcl NETLIST..."
  exit 2
}

set levels {}
foreach path $argv {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {(?n)^\s*module\s+(\w+)} $text -> name]} {
    puts stderr "slvt_share: no module in $path"
    exit 2
  }
  set counts [dict create R 0 L 0 SL 0]
  set instances [dict create]
  foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    } else {
      dict incr instances $master
    }
  }
  dict set levels $name [dict create counts $counts instances $instances path $path]
}

# Count each level's copies inside the others
set copies [dict create]
dict for {name level} $levels {
  dict set copies $name 0
}
dict for {name level} $levels {
  dict for {master count} [dict get $level instances] {
    if {[dict exists $copies $master]} {
      dict incr copies $master $count
    }
  }
}

# Report each level and all of them together
set failed 0
set total [dict create R 0 L 0 SL 0]
puts [format "%-12s %7s %9s %9s %9s %8s" level copies RVT LVT SLVT "SLVT %"]
dict for {name level} $levels {
  set counts [dict get $level counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  set weight [expr {max(1, [dict get $copies $name])}]
  foreach vt {R L SL} {
    dict incr total $vt [expr {$weight * [dict get $counts $vt]}]
  }
  puts [format "%-12s %7d %9d %9d %9d %8.1f" $name $weight [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] $share]
  if {$share > $limit} {
    puts "slvt_share: $name is over the limit of $limit%"
    set failed 1
  }
}
set cells [tcl::mathop::+ {*}[dict values $total]]
set share [expr {$cells ? 100.0 * [dict get $total SL] / $cells : 0.0}]
puts [format "%-12s %7s %9d %9d %9d %8.1f" "all levels" "" [dict get $total R] [dict get $total L] \
  [dict get $total SL] $share]
if {$share > $limit} {
  puts "slvt_share: all levels together are over the limit of $limit%"
  set failed 1
}
puts [expr {$failed ? "slvt_share: FAIL" : "slvt_share: PASS, every level at most $limit% SLVT"}]
exit $failed
