# Give back hold padding that a path no longer needs
#
# Hold repair before the routes pads each end against the clock arrivals of that stage. On the
# routed top the write-out paths from the banks into the port stages came out with about twice the
# padding that hold at FF needs (u_bank1/tile_wdata[101]: seven delay cells, 750 ps at SS, and
# 144.7 ps of hold slack left at FF), and so kept only 13 ps of setup, where the kit update's
# margin asks for 5 % of the period. Each such path gives back padding cells, taken from the
# path's own hold cells, while its hold slack at every scene stays at or above the slack to keep.
#
# A padding cell is one that hold repair added (its name starts with "hold"), a buffer or delay
# cell that drives a single pin. Only ends whose late path misses the setup slack to reach are
# touched, and only cells that lie on both their late and their early path.

# Delay of each cell on a path, in ps, by instance name
proc path_cell_delays {path} {
  set delays [dict create]
  set previous_arrival ""
  set previous_inst ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_name [get_cells -quiet -of_objects $pin]]
    if {$inst ne "" && $inst eq $previous_inst && [get_property $pin direction] eq "output"} {
      dict set delays $inst [expr {$arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
    set previous_inst $inst
  }
  return $delays
}

# A hold repair's padding cell with one load
proc padding_cell {name} {
  if {![string match hold* $name]} {
    return 0
  }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    return 0
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(HB[0-9]|BUF)} $master]} {
    return 0
  }
  set output [get_pins -quiet -filter "direction == output" $name/*]
  if {[llength $output] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $output]
  set loads [get_pins -quiet -filter "direction == input" -of_objects $net]
  return [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net]] == 1}]
}

# Names of the padding cells to take out: ends under setup_below ps of setup slack give back padding
# while their hold slack stays at hold_keep ps or more in every scene
proc hold_padding_to_give_back {setup_below hold_keep} {
  global scene_corners
  set chosen [dict create]
  set ends 0
  set gained 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $setup_below] {
    set endpoint [get_property $path endpoint]
    set late_delays [path_cell_delays $path]

    # Only cells behind the path's last net with several loads, so that a cell taken out delays no
    # other end
    set names [dict keys $late_delays]
    set first 0
    foreach name $names index [lsearch -all $names *] {
      set output [get_pins -quiet -filter "direction == output" $name/*]
      set net [get_nets -quiet -of_objects $output]
      if {[llength [get_pins -quiet -filter "direction == input" -of_objects $net]] > 1} {
        set first [expr {$index + 1}]
      }
    }
    set padding [lmap name [lrange $names $first end] {
      if {![padding_cell $name] || [dict exists $chosen $name]} continue
      set name
    }]
    if {$padding eq ""} continue

    # The early path of each scene: its hold slack, and what each padding cell gives it
    set room Inf
    set early_delays [dict create]
    foreach scene $scene_corners {
      set early [find_timing_paths -to $endpoint -path_delay min -scenes $scene -endpoint_path_count 1]
      if {$early eq ""} {
        set room -Inf
        break
      }
      set room [expr {min($room, [get_property $early slack] - $hold_keep)}]
      dict set early_delays $scene [path_cell_delays $early]
    }
    if {$room <= 0} continue

    # Take out the cells that give the early paths least delay first, each only if every scene keeps
    # its room
    set ranked [lsort -real -index 1 [lmap name $padding {
      set worst 0.0
      foreach scene $scene_corners {
        if {![dict exists $early_delays $scene $name]} { set worst Inf; break }
        set worst [expr {max($worst, [dict get $early_delays $scene $name])}]
      }
      list $name $worst
    }]]
    set given 0.0
    set taken 0
    foreach pair $ranked {
      lassign $pair name early_delay
      if {$early_delay == Inf || $given + $early_delay > $room} continue
      set given [expr {$given + $early_delay}]
      dict set chosen $name 1
      set gained [expr {$gained + [dict get $late_delays $name]}]
      incr taken
    }
    if {$taken > 0} {
      incr ends
    }
  }
  puts [format "Give-back: %d padding cells at %d ends under %.0f ps of setup, %.0f ps of late delay in all" \
    [dict size $chosen] $ends $setup_below $gained]
  return [dict keys $chosen]
}

# Take the chosen padding cells out. An empty list would take out every buffer of the design.
proc give_back_padding {names} {
  if {$names eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set count [llength [$block getInsts]]
  remove_buffers {*}[get_cells $names]
  set taken [expr {$count - [llength [$block getInsts]]}]
  if {$taken != [llength $names]} {
    error "give-back took out $taken cells, where [llength $names] were chosen"
  }
  puts "ECO: gave back $taken padding cells"
  return $taken
}
