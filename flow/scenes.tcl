# Timing scenes of several corners

# Read the other corners' views beside the slow corner's, which setup.tcl has read. Each scene
# names its own libraries, because an unnamed later library would give its delays to every scene.
set scene_corners {SS FF}
set scene_libraries [dict create $corner [lmap library [get_libs *] { get_name $library }]]
foreach other $scene_corners {
  if {$other eq $corner} continue
  set known [lmap library [get_libs *] { get_name $library }]
  foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${other}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${other}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${other}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${other}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${other}_nldm_211120.lib.gz
  }
  foreach block $block_masters {
    read_liberty $build/../$block/${block}_$other.lib
  }

  # The register files have a typical view only, which every scene shares
  set added [lmap library [get_libs *] { set name [get_name $library]; if {$name in $known} continue; set name }]
  set shared [lsearch -all -inline [dict get $scene_libraries $corner] fakeregfile_*]
  dict set scene_libraries $other [concat $added $shared]
}

# Define the scenes once the design is read
proc define_corner_scenes {} {
  global scene_corners scene_libraries
  foreach name $scene_corners {
    define_scene $name -liberty [dict get $scene_libraries $name]
  }
}

# Report the worst setup and hold slack of each scene, and the total over all
proc report_scene_slack {} {
  global scene_corners
  foreach scene $scene_corners {
    foreach {side name} {max setup min hold} {
      with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format slack_only -digits 1 }
      set slacks [lmap {line slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] { set slack }]
      puts "$scene $name worst slack [tcl::mathfunc::min {*}$slacks]"
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Report how far the registers on port paths are clocked from the mean of all registers, at each
# scene, as the constraints measure the port budgets from that mean. Register files and blocks
# count as no registers, as in sign-off.
proc report_port_registers {} {
  set others [concat $::macro_masters $::block_masters]
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in [concat $clocks scan_en]} continue; set port }]
  set ports [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    dict set ports [get_full_name [get_property $pin instance]] 1
  }
  foreach clock [all_clocks] {
    dict for {scene latencies} [::clock_arrival::sinks $clock] {
      set registers [dict filter $latencies script {pin latency} {
        expr {[get_property [get_property $pin instance] ref_name] ni $others}
      }]
      set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
      set worst 0.0
      set count 0
      dict for {pin latency} $registers {
        if {![dict exists $ports [get_full_name [get_property $pin instance]]]} continue
        set worst [expr {max($worst, abs($latency - $mean))}]
        incr count
      }
      puts [format "%s %s: mean register latency %.1f ps, %d port registers within %.1f ps of it" \
        $scene [get_full_name $clock] $mean $count $worst]
    }
  }
}
