# Routing stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]
define_corner_scenes

# Build the grid again with the hardened blocks' feed
if {[llength $block_masters] > 0} {
  source [file dirname [info script]]/bank_feed.tcl
}

# Bound the clock nets' wire length, on a level that sets the bound, with the tool include's command
if {[info exists clock_length_bound]} {
  if {![info exists ::env(CLOCK_ROUTE_HOOK)]} {
    error "CLOCK_ROUTE_HOOK is not set, so the clock nets of $design would be routed without their bound"
  }
  source $::env(CLOCK_ROUTE_HOOK)
}

# Keep part of each layer's tracks for the detailed router
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route globally. The stage stops here on overflow.
puts "Routing globally"
global_route -guide_file $build/5_route.guide -congestion_report_file $build/5_congestion.rpt -verbose

# Load the repair settings of the tool include
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
source [file dirname [info script]]/port_buffers.tcl

# Repair slew, setup and hold on the global routes, and route what the repairs changed. Setup repair
# keeps every buffer, because taking out the tree stage's hold buffers cost so much hold slack that
# the whole setup repair was taken back (-240 ps left at SS on the top).
puts "Repairing timing on the global routes"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
restore_input_buffers
detailed_placement
global_route -end_incremental -guide_file $build/5_route.guide -congestion_report_file $build/5_congestion.rpt
check_placement

# Report the global routes
estimate_parasitics -global_routing
report_scene_slack
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $build/5_global_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/5_global_paths.rpt
write_db $build/5_global.odb

# Route in detail
puts "Routing in detail"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/5_route_drc.rpt -droute_end_iter 64
set report [open $build/5_route_drc.rpt]
puts "Router violations left: [regexp -all {violation type} [read $report]]"
close $report

# Save the routes before extraction, which drops the router's patches
write_db $build/5_route.odb
write_def $build/5_route.def

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_scene_slack
report_port_registers
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $build/5_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/5_route_paths.rpt
