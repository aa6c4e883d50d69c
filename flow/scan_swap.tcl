# Scan flop swap

# Swap every plain flop but the synchronizers' for its scan twin. SE goes to scan_en and SI to
# the flop's own D until the chains are stitched, so the netlist keeps its function in both modes.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  if {[regexp {(^|[./])u_[^./]*sync} [$inst getName]]} {
    incr kept
    continue
  }
  # Rebuild the instance, because the database swaps only masters of the same pins
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"
