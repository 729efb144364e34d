# Trial edit: no non-default rules

set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "TRIAL $count nets lose their non-default rule"
