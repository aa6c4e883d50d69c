# Equivalence job for one netlist

proc read_text {name} {
  set handle [open $name r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

# Take outputs off the module header of a flat netlist, keeping them as wires
proc drop_outputs {text ports} {
  if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    error "no module header"
  }
  lassign $header first last
  set kept {}
  foreach port [split [string range $text $first $last] ", \n\t"] {
    if {$port ne "" && $port ni $ports} {
      lappend kept $port
    }
  }
  set text [string replace $text $first $last [join $kept ", "]]
  foreach port $ports {
    if {![regsub "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]} {
      error "no output $port"
    }
  }
  return $text
}

# Tie pins of the box instances in a text to 0, and count them
proc tie_pins {text pins widths count_name} {
  upvar $count_name count
  set count 0
  foreach pin $pins {
    set zero "[dict get $widths $pin]'b0"
    incr count [regsub -all "\\.$pin\\s*\\(\[^()\]*\\)" $text ".$pin\($zero\)" text]
  }
  return $text
}

set top $::env(TOP)
set job $::env(JOB)
set netlist [file normalize $::env(NETLIST)]
set stages [exec realpath $::env(STAGES)]
set rtl_files [lmap file $::env(RTL_FILES) {file normalize $file}]

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real folder with every input one folder below.
file mkdir $::env(WORK)/in
set work [exec realpath $::env(WORK)]
cd $work

# Collect the slow-corner libraries that synthesis and placement read
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

# Write the reference without the scan outputs
set scan_outputs $::env(SCAN_OUTPUTS)
puts "equiv: writing the reference of $top"
set reference in/$job.ref.v
set options [list --top $top -o $reference --findings $reference.findings]
foreach library $libraries {
  lappend options --lib $library
}
foreach box $::env(BLACKBOXES) {
  lappend options --blackbox $box
}
foreach port $scan_outputs {
  lappend options --remove-port $port
}
if {[catch {exec gatesyn ref {*}$options {*}$rtl_files >& $reference.log}]} {
  puts "equiv: no reference of $top, see $work/$reference.log"
  exit 1
}

# Let an x of the reference take any value only where the RTL leaves values open
set open_values {}
foreach line [split [read_text $reference.findings] \n] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
    lappend open_values $line
  }
}
set golden_x free
if {[llength $open_values]} {
  set golden_x dont_care
  puts "equiv: the RTL leaves values open ([join $open_values {, }]), so x of the reference is a don't-care"
}

# Leave the scan path out of the comparison
# Stitching drives the boxes' scan inputs from the top's own flops, while the RTL ties them to the
# scan ports. With scan_en held at 0 they carry no function, so both designs tie them to 0. The pins
# stay on the boxes, because the synthesis stages pair boxes by their pins.
puts "equiv: copying $netlist without the scan path"
set text [drop_outputs [read_text $netlist] $scan_outputs]
set scan_box_inputs $::env(SCAN_BOX_INPUTS)
set widths [dict create]
foreach pin $scan_box_inputs {
  set width 1
  if {[regexp "input\\s+\\\[(\\d+):(\\d+)\\\]\\s+$pin\\s*;" [read_text $reference.boxes] -> msb lsb]} {
    set width [expr {abs($msb - $lsb) + 1}]
  }
  dict set widths $pin $width
}
write_text in/$job.v [tie_pins $text $scan_box_inputs $widths netlist_pins]
write_text $reference [tie_pins [read_text $reference] $scan_box_inputs $widths reference_pins]
if {$netlist_pins != $reference_pins} {
  puts "equiv: $netlist_pins box scan inputs in the netlist against $reference_pins in the reference"
  exit 1
}

# Write the job
set quoted [lmap library $libraries {format '%s' $library}]
set constants [join [lmap port $::env(HELD) {string cat "$port: 0"}] ", "]
set clocks $::env(CLOCKS)
set threads $::env(THREADS)
set wall $::env(WALL)
set handle [open $job.yaml w]
puts $handle "input_paths:"
puts $handle "  - \['$reference', '$reference.boxes'\]"
puts $handle "  - \['in/$job.v', '$reference.boxes'\]"
puts $handle "verilog_design1_top: $top"
puts $handle "verilog_design2_top: $top"
puts $handle "liberty_files: \[[join $quoted {, }]\]"
puts $handle "mode: replace"
puts $handle "golden_x: $golden_x"
puts $handle "coarse_cells: true"
puts $handle "clock: \[[join $clocks {, }]\]"
# Several clocks need the control rule off, which leaves glitches and crossings to the crossing check
if {[llength $clocks] > 1} {
  puts $handle "control_rule: off"
}
puts $handle "constants: {$constants}"
puts $handle "hints: \['$stages'\]"
puts $handle "threads: $threads"
puts $handle "budget_wall_s: $wall"
puts $handle "report_json: $job.json"
puts $handle "log_file: $job.log"
close $handle

# Run the proof
puts "equiv: proving $job of $top against the RTL ($threads threads, at most $wall s)"
set start [clock milliseconds]
set status [catch {exec eqcheck --config $job.yaml >& $job.out} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
  set code 5
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set code [lindex $error_code 2]
  }
}
foreach line [split [read_text $job.out] \n] {
  if {[regexp {Verdict: (.*)} $line -> verdict]} {
    puts "equiv: $verdict"
  }
}

# Pass on exit 0 alone
# Exit 2 (no answer) fails too, because a real fault can end that way.
set meaning [dict create 0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" \
  4 "job, library or reference refused" 5 "checker could not run"]
set verdict [expr {[dict exists $meaning $code] ? [dict get $meaning $code] : "exit $code"}]
puts [format "equiv: %s %s %s in %.1f s" $top $job $verdict $seconds]
exit [expr {$code == 0 ? 0 : 1}]
