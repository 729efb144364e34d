# Cells of a database

read_db $::env(ODB)
set channel [open $::env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
puts "Wrote [llength [[ord::get_db_block] getInsts]] cells to $::env(CELL_LIST)"
