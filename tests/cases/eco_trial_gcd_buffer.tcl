# Trial edit: a buffer in front of _321_/A, as the skew step puts one in front of early sinks

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master eco_buf]
set load [[$block findInst _321_] findITerm A]
set old [$load getNet]
set new [odb::dbNet_create $block eco_net]
$load disconnect
$load connect $new
[$buffer findITerm A] connect $old
[$buffer findITerm Y] connect $new
lassign [[$block findInst _321_] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set ::env(TRIAL_UNROUTE) [list [$old getName] eco_net]
odb::dbWire_destroy [$old getWire]
puts "TRIAL edit: eco_buf between [$old getName] and _321_/A"
