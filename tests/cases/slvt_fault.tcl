# SLVT share fault

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the standard cells and count those already on SLVT
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match *_SL $name] } {
    incr slvt
  } else {
    lappend cells $inst
  }
}

# Swap LVT and RVT cells to their SLVT twins until 30% of cells are SLVT
set target [expr { int(ceil(0.30 * ($slvt + [llength $cells]))) }]
set swapped 0
foreach inst $cells {
  if { $slvt >= $target } {
    break
  }
  set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr slvt
    incr swapped
  }
}
puts "Swapped $swapped cells, $slvt SLVT cells of [expr { $slvt + [llength $cells] - $swapped }]"

# Add one cell whose master names no Vt
set tech [$db getTech]
set library [odb::dbLib_create $db fault_cells $tech]
set template [$db findMaster INVx1_ASAP7_75t_R]
set master [odb::dbMaster_create $library INVx1_NOVT]
$master setType CORE
$master setWidth [$template getWidth]
$master setHeight [$template getHeight]
$master setFrozen
odb::dbInst_create $block $master fault_novt_inverter
puts "Added fault_novt_inverter of INVx1_NOVT"

write_db $::env(FAULT_ODB)
