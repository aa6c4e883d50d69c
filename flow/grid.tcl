# Power grid stage

source [file dirname [info script]]/setup.tcl
read_db $build/1_floorplan.odb
source [file dirname [info script]]/timing.tcl

# Cut rows at the macro halos and place well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the grid that placement and the clock tree see; a level with hardened blocks adds their
# feed before global routing (flow/bank_feed.tcl)
set bank_feed 0
source [file dirname [info script]]/pdn_$design.tcl
pdngen
report_design_area

write_db $build/2_grid.odb
write_def $build/2_grid.def
