# Trial edit: nets held in the database's own session

source $::env(TRIAL_HOLD_SCRIPT)

proc trial_hold { names } {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getName] in $names } {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    eco_hold_net $net
    incr held
  }
  puts "TRIAL $held nets held in this session, [llength $names] nets to route"
}
trial_hold {_005_ net84}
