# Scan netlist for the shift check

set design $::env(DESIGN)
set out $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
puts "scan_shift: $design from $::env(ODB)"

# Read the chain lengths that stitching recorded
set recorded {}
while {[set record [odb::dbIntProperty_find $block scan_chain_length_[llength $recorded]]] ne "NULL"} {
  lappend recorded [$record getValue]
}
if {[llength $recorded] == 0} {
  error "no scan chain record in $::env(ODB): the level was not stitched"
}

# Read the chains of the blocks below, as their own check wrote them
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAINS)]} {
  set file [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\d+)\s+\d+\s+(\d+)} $line -> chain total]} {
      dict set block_chains $chain $total
    }
  }
  close $file
}

# List the scan pins, ports and block pins that a chain net reaches through buffers and
# inverters, each with the number of inversions on the way
proc chain_loads {net {inversions 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list $inst $inversions]
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
      lappend loads [list $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
  return $loads
}

# Trace every chain from its scan input to its end
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
set chains {}
for {set chain 0} {$chain < [llength $recorded]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set inversions 0
  set total 0
  set through {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain forks or stops after [llength $members] flops ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] load inverted
    incr inversions $inverted

    # Count a block's chain and go on from its scan output
    if {[string match *dbITerm* $load]} {
      set pin [[$load getMTerm] getName]
      set entered "[[$load getInst] getName]/$pin"
      regexp {\[(\d+)\]} $pin -> inner
      if {![dict exists $block_chains $inner]} {
        error "chain $chain runs on into $entered, whose chains are not known"
      }
      incr total [dict get $block_chains $inner]
      lappend through $entered
      set output [[$load getInst] findITerm [string map {scan_in scan_out} $pin]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "chain $chain enters $entered and leaves it by no scan output"
      }
      set net [$output getNet]
      continue
    }
    if {![string match *dbInst* $load]} break
    lappend members $load
    if {[llength $members] > $scan_flops} {
      error "chain $chain runs in a loop"
    }
    set net [[$load findITerm QN] getNet]
  }
  set length [llength $members]
  if {$length != [lindex $recorded $chain]} {
    error "chain $chain holds $length flops, but stitching recorded [lindex $recorded $chain]"
  }
  if {$inversions % 2} {
    error "chain $chain has an odd number ($inversions) of inverters between its flops"
  }
  incr total $length
  set sink [join [concat $through [list [$load getName]]] " to "]
  incr traced $length
  lappend chains [list $chain $length $total $sink $members]
}
if {$traced != $scan_flops} {
  error "the chains hold $traced flops, but the level has $scan_flops scan flops"
}
puts "scan_shift: [llength $chains] chains hold all $scan_flops scan flops"

# Break a chain for the check's own failing run, by tying a middle flop's scan input back to its D
if {[info exists ::env(BREAK_CHAIN)]} {
  set members [lindex $chains $::env(BREAK_CHAIN) 4]
  set flop [lindex $members [expr {[llength $members] / 2}]]
  set si [$flop findITerm SI]
  $si disconnect
  $si connect [[$flop findITerm D] getNet]
  puts "scan_shift: chain $::env(BREAK_CHAIN) broken at [$flop getName]"
}

# Write the chain table and the testbench's arguments
set table [open $out.chains w]
puts $table [format "%-6s %-8s %-8s %s" chain flops total end]
set arguments "+chains=[llength $chains]"
foreach entry $chains {
  lassign $entry chain length total sink
  puts $table [format "%-6d %-8d %-8d %s" $chain $length $total $sink]
  append arguments " +length$chain=$total"
}
close $table
set file [open $out.args w]
puts $file $arguments
close $file

# Write the netlist, and a copy that names every cell by its RVT twin, because the PDK's
# simulation models come in RVT alone and the threshold voltage does not change the function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
set file [open $out.v]
set text [read $file]
close $file
set file [open $out.sim.v w]
puts -nonewline $file [regsub -all {(_ASAP7_75t)_(L|SL)\M} $text {\1_R}]
close $file
puts "scan_shift: wrote $out.v and $out.chains"
