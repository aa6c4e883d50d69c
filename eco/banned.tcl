# Replacement of banned cells

# Cells without an allowed twin of the same pins are rebuilt from two allowed cells. Each step names
# the cell, the net that it drives (t inside, Y the banned cell's output) and its pins' sources.
set banned_recipes {
  A2O1A1I {{AO21x1 t {A1 A1 A2 A2 B B}} {NAND2xp5 Y {A t B C}}}
  AOI311 {{AO31x2 t {A1 A1 A2 A2 A3 A3 B B}} {NOR2xp67 Y {A t B C}}}
  OAI311 {{OA31x2 t {A1 A1 A2 A2 A3 A3 B1 B1}} {NAND2xp5 Y {A t B C1}}}
  AOI32 {{AND2x2 t {A B1 B B2}} {AOI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  OAI32 {{OR2x2 t {A B1 B B2}} {OAI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  AOI33 {{AND3x1 t {A B1 B B2 C B3}} {AOI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  OAI33 {{OR3x1 t {A B1 B B2 C B3}} {OAI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  AOI222 {{AO22x1 t {A1 A1 A2 A2 B1 B1 B2 B2}} {AOI21xp5 Y {A1 C1 A2 C2 B t}}}
  OAI222 {{OA22x2 t {A1 A1 A2 A2 B1 B1 B2 B2}} {OAI21xp5 Y {A1 C1 A2 C2 B t}}}
  AOI321 {{AO21x1 t {A1 B1 A2 B2 B C}} {AOI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  OAI321 {{OA21x2 t {A1 B1 A2 B2 B C}} {OAI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  AOI322 {{AO22x1 t {A1 B1 A2 B2 B1 C1 B2 C2}} {AOI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  OAI322 {{OA22x2 t {A1 B1 A2 B2 B1 C1 B2 C2}} {OAI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  AOI331 {{AO31x2 t {A1 B1 A2 B2 A3 B3 B C1}} {AOI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  OAI331 {{OA31x2 t {A1 B1 A2 B2 A3 B3 B1 C1}} {OAI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  AOI332 {{AO32x1 t {A1 B1 A2 B2 A3 B3 B1 C1 B2 C2}} {AOI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  OAI332 {{OA332x1 t {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2}} {INVxp67 Y {A t}}}
  AOI333 {{AO33x2 t {A1 B1 A2 B2 A3 B3 B1 C1 B2 C2 B3 C3}} {AOI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
  OAI333 {{OA33x2 t {A1 B1 A2 B2 A3 B3 B1 C1 B2 C2 B3 C3}} {OAI31xp67 Y {A1 A1 A2 A2 A3 A3 B t}}}
}

proc read_banned {path} {
  set names [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    set name [string trim [lindex [split $line #] 0]]
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  if {![dict size $names]} {
    error "banned: $path names no cell"
  }
  return $names
}

proc count_banned {block banned} {
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc signal_pins {master} {
  lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
}

# Split a cell name into its kind, drive and threshold voltage
proc cell_parts {name} {
  if {![regexp {^([A-Z0-9]+)(x[p0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> kind drive vt]} {
    error "banned: cannot read the kind and drive of $name"
  }
  list $kind $drive $vt
}

# The smallest allowed cell of the same kind, threshold voltage and pins, or nothing
proc allowed_twin {master banned} {
  lassign [cell_parts [$master getName]] kind drive vt
  set pins [signal_pins $master]
  set best {}
  set best_area 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {[dict exists $banned $name] || ![regexp "^${kind}x\[p0-9\]+_ASAP7_75t_${vt}\$" $name]} continue
      set cells [get_lib_cells -quiet */$name]
      if {![llength $cells] || [get_property [lindex $cells 0] dont_use]} continue
      if {[signal_pins $candidate] ne $pins} continue
      set area [get_property [lindex $cells 0] area]
      if {$best eq "" || $area < $best_area} {
        set best $name
        set best_area $area
      }
    }
  }
  return $best
}

# Output functions of the installed kit's cells of one threshold voltage, from its Liberty text
proc kit_functions {kit vt} {
  global kit_function_cache
  if {[info exists kit_function_cache($vt)]} {
    return $kit_function_cache($vt)
  }
  set functions [dict create]
  set library [dict get {R RVT L LVT SL SLVT} $vt]
  foreach path [glob $kit/lib/NLDM/asap7sc7p5t_*_${library}_SS_nldm_*.lib*] {
    set file [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $file
    }
    set text [read $file]
    close $file
    set starts [lmap range [regexp -all -indices -inline {\n\s*cell \(} $text] { lindex $range 0 }]
    foreach start $starts end [concat [lrange $starts 1 end] [string length $text]] {
      set body [string range $text $start $end]
      if {[regexp {cell \(([A-Za-z0-9_]+)\)} $body -> cell]
          && [regexp {pin \(Y\)[^\}]*[\s;]function : "([^"]+)"} $body -> function]} {
        dict set functions $cell $function
      }
    }
  }
  set kit_function_cache($vt) $functions
  return $functions
}

proc function_value {function values} {
  set text [string map {* && + || & && | ||} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $values &]} text
  expr $text
}

# Check a recipe against the banned cell's function on every input pattern
proc check_recipe {kind recipe banned_name functions vt} {
  if {![dict exists $functions $banned_name]} {
    error "banned: the installed kit gives no function for $banned_name"
  }
  set function [dict get $functions $banned_name]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  for {set pattern 0} {$pattern < (1 << [llength $inputs])} {incr pattern} {
    set values [dict create]
    set bit 0
    foreach input $inputs {
      dict set values $input [expr {($pattern >> $bit) & 1}]
      incr bit
    }
    foreach step $recipe {
      lassign $step cell output connections
      set name ${cell}_ASAP7_75t_$vt
      if {![dict exists $functions $name]} {
        error "banned: the installed kit gives no function for $name"
      }
      set step_values [dict create]
      foreach {pin source} $connections {
        dict set step_values $pin [dict get $values $source]
      }
      dict set values $output [function_value [dict get $functions $name] $step_values]
    }
    if {[dict get $values Y] != [function_value $function $values]} {
      error "banned: the recipe for $kind differs from $banned_name at inputs $values"
    }
  }
}

# Replace every banned cell, by an allowed twin or by a checked recipe. Returns the two counts.
proc replace_banned_cells {block banned kit} {
  global banned_recipes
  set db [ord::get_db]
  set swapped 0
  set decomposed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $banned $master_name]} continue
    set name [$inst getName]
    set twin [allowed_twin $master $banned]
    if {$twin ne ""} {
      if {![replace_cell $name $twin]} {
        error "banned: cannot replace $name ($master_name) by $twin"
      }
      puts "banned: $name $master_name swapped to $twin"
      incr swapped
      continue
    }

    lassign [cell_parts $master_name] kind drive vt
    if {![dict exists $banned_recipes $kind]} {
      error "banned: $name is a $master_name, which has no allowed twin and no recipe"
    }
    set recipe [dict get $banned_recipes $kind]
    check_recipe $kind $recipe $master_name [kit_functions $kit $vt] $vt

    # Rebuild the cell in its place from the recipe
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    dict set nets t [odb::dbNet_create $block ${name}_eco_t]
    set parts {}
    set index 0
    foreach step $recipe {
      lassign $step cell output connections
      set part [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] ${name}_eco[incr index]]
      $part setOrient $orient
      $part setLocation $x $y
      $part setPlacementStatus PLACED
      foreach {pin source} [concat $connections [list Y $output]] {
        set net [dict get $nets $source]
        if {$net ne "NULL" && $net ne ""} {
          [$part findITerm $pin] connect $net
        }
      }
      lappend parts [$part getName]
    }
    puts "banned: $name $master_name rebuilt as [join [lmap step $recipe { lindex $step 0 }] { and }] ([join $parts {, }])"
    incr decomposed
  }
  list $swapped $decomposed
}
