# Constraints, parasitics and cell choice

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep repairs off cells that the kit update bans or that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL* ICG* DHL* DLL*}
foreach cell [get_lib_cells -quiet {*/AOI* */OAI*}] {
  set inputs [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] >= 6} {
    set_dont_use $cell
  }
}
