# Routing settings of the layout tool for the clock nets, before global routing
#
# Each clock net gets a bound on its wire length, which the routers take first and give way to
# last: its pins' bounding box times the level's factor, plus its allowance in microns
# (clock_length_bound in flow/LEVEL.vars.tcl, which the route stage reads). The flow sources this
# file only for a level that sets the bound.

if {![info exists clock_length_bound]} {
  error "clock route hook: the level sets no clock_length_bound"
}
lassign $clock_length_bound clock_length_factor clock_length_extra
set clock_route_block [ord::get_db_block]
set clock_route_dbu [expr {double([$clock_route_block getDbUnitsPerMicron])}]
set clock_route_count 0
foreach net [$clock_route_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] < 2} continue
  set box_um [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $clock_route_dbu}]
  set_net_routing -max_length [format %.1f [expr {$clock_length_factor * $box_um + $clock_length_extra}]] \
    [get_nets [$net getName]]
  incr clock_route_count
}
if {$clock_route_count == 0} {
  error "clock route hook: no clock net found to bound"
}
puts "Clock nets with a bound on their length: $clock_route_count"
