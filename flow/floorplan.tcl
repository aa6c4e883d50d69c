# Floorplan stage

source [file dirname [info script]]/setup.tcl
read_verilog $::env(NETLIST)
link_design $design

# Swap in scan flops, whose area counts for the core size
source [file dirname [info script]]/scan_swap.tcl

# Size a rectangular core for the target utilization, in whole pairs of rows
if {[info exists target_utilization]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {$area / ($target_utilization - $tap_share) * 100}]
  set rows [expr {2 * round($core_area / $core_width / 0.27 / 2)}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$rows * 0.27 + 2 * $core_margin}]
  set die_outline [list 0 0 $die_width $die_height]
  set core_outline [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  puts [format "Core for %.1f%% utilization: %.1f um2 of cells and macros, %d rows, die %.3f x %.3f um" \
    $target_utilization $area $rows $die_width $die_height]
}

# Make the die, rows and tracks
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source [file dirname [info script]]/timing.tcl

# Place macros, then pins beside the logic they serve
source [file dirname [info script]]/macros_$design.tcl
source [file dirname [info script]]/pins_$design.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
