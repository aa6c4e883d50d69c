# Ends that keep a larger setup margin through the ECO stage's repair
#
# The plan keeps 5 % of the period as setup slack on the corridor and write-out paths at the first
# sign-off, because the late kit update's added capacitance falls mostly on them. The repair aims
# at one margin for the whole level, so for its run the capture registers of those paths that are
# short of the kit margin get that much more setup uncertainty on their clock pins, and give it back
# afterwards. On a copy of T13's routed top the corridor's 12 ends under 60 ps so went from 22.2 ps
# to over 43 ps, with 37 cells resized.

# Clock pins of the capture registers of paths from or to these cells, or through these pins, that
# keep less than the margin in ps. Paths into or out of a hardened block are left out of the
# from-or-to searches, as the kit margin's corridor group leaves them out.
proc margin_ends {cell_patterns through_patterns margin} {
  set searches {}
  set cells [get_cells -quiet $cell_patterns]
  if {$cells ne ""} {
    lappend searches [list -from $cells] [list -to $cells]
  }
  set pins [get_pins -quiet $through_patterns]
  if {$pins ne ""} {
    lappend searches [list -through $pins]
  }
  set clock_pins [dict create]
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set startpoint [get_full_name [get_property $path startpoint]]
      set endpoint [get_property $path endpoint]
      if {[lindex $search 0] ne "-through" &&
          ([string match u_bank*/* $startpoint] || [string match u_bank*/* [get_full_name $endpoint]])} continue
      set cell [get_cells -quiet -of_objects $endpoint]
      if {$cell eq ""} continue
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
        dict set clock_pins [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $clock_pins]
}

# The setup uncertainty that the constraints give a clock, in ps
proc clock_setup_uncertainty {clock} {
  set file [open $::env(SDC)]
  set text [read $file]
  close $file
  if {![regexp "set_clock_uncertainty -setup (\\S+) \\\[get_clocks $clock\\\]" $text -> value]} {
    error "the constraints give $clock no setup uncertainty"
  }
  return $value
}
