# Trial edit: every signal wire FIXED

set count 0
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    $net setWireType FIXED
    incr count
  }
}
puts "TRIAL $count nets get wire type FIXED"
