# Input port buffers

# List the input ports, clocks aside, that meet a load other than a buffer or delay cell
proc unbuffered_inputs {} {
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# Give those ports a buffer again. Repair takes out or bypasses some of the buffers that the place
# stage put in, and four top inputs then met logic straight from the pin.
proc restore_input_buffers {} {
  set ports [unbuffered_inputs]
  if {[llength $ports]} {
    buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
  }

  # Buffer by hand what buffer_ports passes over, such as the scan enable
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name [unbuffered_inputs] {
    set bterm [$block findBTerm $name]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name input_buffer
  }
  set left [unbuffered_inputs]
  puts "Input buffers given back to [expr {[llength $ports] - [llength $left]}] ports"
  if {[llength $left]} {
    error "[llength $left] inputs still meet logic with no buffer: [lrange $left 0 4]"
  }
}
