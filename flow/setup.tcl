# Flow settings and libraries

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
source [file dirname [info script]]/$design.vars.tcl

# Read the technology and the cells of every threshold voltage
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Read the corner's timing views
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read hardened blocks by their abstract and this corner's view
foreach block $block_masters {
  read_lef $build/../$block/$block.lef
  read_liberty $build/../$block/${block}_$corner.lib
}
