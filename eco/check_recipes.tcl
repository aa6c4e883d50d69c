# Banned-cell recipes against the kit's own functions

source [file dirname [info script]]/banned.tcl
if {[info exists ::env(RECIPES)]} {
  source $::env(RECIPES)
}

# Check every recipe on every banned cell of its kind, in each threshold voltage
set checked 0
foreach vt {R L SL} {
  set functions [kit_functions $::env(KIT_HOME) $vt]
  dict for {kind recipe} $banned_recipes {
    set names [lsearch -all -inline -regexp [dict keys $functions] "^${kind}x\[p0-9\]+_ASAP7_75t_${vt}\$"]
    if {![llength $names]} {
      puts "check_recipes: FAIL, the kit has no $kind cell in $vt"
      exit 1
    }
    foreach name $names {
      if {[catch {check_recipe $kind $recipe $name $functions $vt} message]} {
        puts "check_recipes: FAIL, $message"
        exit 1
      }
      incr checked
    }
  }
}
puts "check_recipes: PASS, [dict size $banned_recipes] recipes on $checked banned cells"
