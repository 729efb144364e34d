# Utilization check fault

# Stand the placed die on its short edge, so that it is 1:1.4 with the long
# edge west
set design [odb::dbDatabase_create]
odb::read_db $design $::env(DESIGN_ODB)
set block [[$design getChip] getBlock]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMin] + [$die dy] }] \
  [expr { [$die yMin] + [$die dx] }]]
puts "Die turned to [[$block getDieArea] dx] x [[$block getDieArea] dy] dbu"
odb::write_db $design $::env(FAULT_ODB)

# Narrow the floorplan core by a tenth, which raises its starting
# utilization to about 60%
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr { [$core xMax] - [$core dx] / 10 }] [$core yMax]]
puts "Core narrowed to [[$block getCoreArea] dx] x [[$block getCoreArea] dy] dbu"
odb::write_db $floorplan $::env(FAULT_FLOORPLAN_ODB)
