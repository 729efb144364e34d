# Trial edit: every signal wire rebuilt, without its patches when TRIAL_DROP_PATCHES is set

source $::env(TRIAL_HOLD_SCRIPT)

proc trial_rebuild { } {
  set rebuilt 0
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set wire_steps [eco_wire_steps [$net getWire]]
    if { [info exists ::env(TRIAL_DROP_PATCHES)] } {
      set kept {}
      foreach step $wire_steps {
        if { [lindex $step 0] eq "rect" } {
          incr dropped
        } else {
          lappend kept $step
        }
      }
      set wire_steps $kept
    }
    odb::dbWire_destroy [$net getWire]
    eco_wire_build $net $wire_steps {}
    incr rebuilt
  }
  puts "TRIAL $rebuilt wires rebuilt from their steps, $dropped patches dropped"
}
trial_rebuild
