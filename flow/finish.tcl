# Final stage

source [file dirname [info script]]/setup.tcl
read_db $build/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_eco"}].odb

# Fill the rows with plain fillers of each threshold voltage, which match their neighbours'
# implants. Decap cells are left out, because their M1 can break spacing to the finished wiring.
puts "Filling the rows"
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Check the finished wiring against the rules
drt::check_drc -output_file $build/6_final_drc.rpt
set report [open $build/6_final_drc.rpt]
puts "Router violations after fill: [regexp -all {violation type} [read $report]]"
close $report

# Write the layout and netlist. The DEF goes out before extraction, which drops the router's
# patches.
write_db $build/6_final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract the wires for the views and the hand-off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# Merge the cells' layouts into the GDS, the routed banks' too
puts "Merging the GDS"
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform/lef/$macro.lef
}
set block_layouts {}
foreach block $block_masters {
  lappend lef_files [file normalize $build/../$block/$block.lef]
  lappend block_layouts [file normalize $build/../$block/final.gds]
}
exec klayout -zz -rd technology_file=$platform/KLayout/asap7.lyt -rd def_file=[file normalize $build/final.def] \
  -rd gds_file=[file normalize $build/final.gds] -rd lef_files=[join $lef_files] \
  -rd cell_layouts=[join [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]] \
  -rd block_layouts=[join $block_layouts] -rd allow_empty=fakeregfile_.* \
  -r [file dirname [info script]]/merge_gds.py >@ stdout 2>@ stderr
