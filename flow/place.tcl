# Placement stage

source [file dirname [info script]]/setup.tcl
read_db $build/2_grid.odb
source [file dirname [info script]]/timing.tcl

# Keep the setup and slew repairs off the hold buffers, which are weak and slow on long wires
set_dont_use {HB*}

# Place timing-driven against the clock tree still to come
global_placement -timing_driven -virtual_cts -density $placement_density

# Pull the registers that drive or take a block's pins up to the block edge, with the inverters
# between, and drop the buffers between, which the placer sized for the old distance. The hop into a
# block has only what the block's own budget leaves, while the hop behind the register has a cycle.
proc pull_to_block {block_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [$block findInst $block_name]
  set box [$target getBBox]
  set north [expr {[$target getOrient] in {MX R180}}]
  set row_height [expr {round(0.27 * $dbu)}]
  set edge [expr {$north ? [$box yMax] + 2.5 * $dbu : [$box yMin] - 2.5 * $dbu - $row_height}]
  set moved [dict create]
  set buffers [dict create]
  foreach iterm [$target getITerms] {
    lassign [$iterm getAvgXY] found x
    if {!$found || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue

    # Walk through buffers and inverters to the register, on point-to-point nets only
    set nets [list [$iterm getNet]]
    set seen $nets
    set chain {}
    while {[llength $nets]} {
      set next {}
      foreach hop $nets {
        if {$hop eq "NULL" || [llength [$hop getITerms]] > 4} continue
        foreach other [$hop getITerms] {
          set inst [$other getInst]
          set master [[$inst getMaster] getName]
          if {$inst eq $target} continue
          if {[string match "$prefix*" [$inst getName]] && [[$other getMTerm] getName] in {D QN}} {
            # Deal the registers over twelve rows along the edge, about as many as they fill
            set row [expr {[dict size $moved] % 12}]
            set y [expr {int($north ? $edge + $row * $row_height : $edge - $row * $row_height)}]
            dict set moved [$inst getName] $inst
            foreach cell [concat $inst $chain] {
              if {[string match INV* [[$cell getMaster] getName]]} {
                $cell setLocation [expr {int($x)}] $y
              } elseif {$cell ne $inst} {
                dict set buffers [$cell getName] 1
              }
            }
            $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] $y
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend chain $inst
            foreach pin [$inst getITerms] {
              set net [$pin getNet]
              if {([$pin isInputSignal] || [$pin isOutputSignal]) && $net ni $seen} {
                lappend next $net
                lappend seen $net
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  if {[dict size $moved] == 0} {
    error "no register of $prefix drives or takes a pin of $block_name"
  }
  puts "Pulled [dict size $moved] registers of $prefix to $block_name, dropping [dict size $buffers] buffers"
  return [dict keys $buffers]
}
set buffers {}
foreach {block_name prefix} $port_registers {
  lappend buffers {*}[pull_to_block $block_name $prefix]
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

# Stitch the scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Load the repair settings of the tool include
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
source [file dirname [info script]]/port_buffers.tcl

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

repair_design -slew_margin 5

# Repair setup before the clock tree, legalize, and repair again what legalizing cost
repair_timing -setup
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
restore_input_buffers
detailed_placement
check_placement

# Report placed timing at this corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $build/3_place_paths.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
