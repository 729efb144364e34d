# Patch size against the free sites near its loads

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the patch's cells
set patch_area 0
set patch_cells 0
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^eco_new_cell \S+ (\S+)} $line -> master] ||
       [regexp {^eco_new_flop \S+ DFFHQNx(\d)_ASAP7_75t_(\w+)} $line -> drive vt] } {
    if { [info exists drive] } {
      set master SDFHx${drive}_ASAP7_75t_${vt}
      unset drive
    }
    set object [$db findMaster $master]
    if { $object == "NULL" } {
      puts "PATCH SIZE FAIL: no master $master"
      exit 1
    }
    set patch_area [expr { $patch_area + [$object getWidth] * [$object getHeight] }]
    incr patch_cells
  }
}
close $channel
set tree_buffers [expr { int(ceil(double($::env(FORCE_LOADS)) / $::env(ECO_TREE_FANOUT))) }]
set buffer [$db findMaster $::env(ECO_TREE_BUFFER)]
set tree_area [expr { $tree_buffers * [$buffer getWidth] * [$buffer getHeight] }]

# Find the loads: the rank registers
set x0 ""
foreach inst [$block getInsts] {
  if { [regexp {^rank_vec\\?\[\d+\\?\]\$} [$inst getName]] } {
    set box [$inst getBBox]
    if { $x0 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
}
if { $x0 eq "" } {
  puts "PATCH SIZE FAIL: no rank register in the database"
  exit 1
}

# Sum the fill inside their box
set fill_area 0
set fillers 0
set cell_area 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1 } {
    continue
  }
  set area [expr { ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) }]
  set name [[$inst getMaster] getName]
  if { [string match FILLER* $name] || [string match DECAP* $name] } {
    set fill_area [expr { $fill_area + $area }]
    incr fillers
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set um2 [expr { 1.0 / ([$block getDbUnitsPerMicron] ** 2) }]
set need [expr { ($patch_area + $tree_area) * $um2 }]
set free [expr { $fill_area * $um2 }]
set report [open $::env(REPORT) w]
foreach line [list \
  "# Written by eco/patch_size.tcl" \
  [format "patch cells %d, %.2f um2" $patch_cells [expr { $patch_area * $um2 }]] \
  [format "tree buffers %d (%s, %s loads a buffer), %.2f um2" $tree_buffers $::env(ECO_TREE_BUFFER) \
     $::env(ECO_TREE_FANOUT) [expr { $tree_area * $um2 }]] \
  [format "rank registers' box %.1f %.1f %.1f %.1f um" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
     [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] \
  [format "in that box: cells %.1f um2, fill and decap %d cells, %.1f um2" [expr { $cell_area * $um2 }] \
     $fillers $free] \
  [format "patch needs %.1f%% of the free sites there" [expr { 100.0 * $need / $free }]]] {
  puts $report $line
  puts "PATCH SIZE: $line"
}
close $report
if { $need > 0.5 * $free } {
  puts "PATCH SIZE FAIL: the patch needs more than half of the free sites beside its loads"
  exit 1
}
puts "PATCH SIZE PASS"
