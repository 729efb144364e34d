# Global route figures of a variant

# Run through the flow's run target, so that both corners are read:
#   make FLOW_VARIANT=<variant> NUM_CORES=4 orfs-run RUN_SCRIPT=$PWD/scripts/grt_report.tcl
# REPORT_STAGE=4_cts or 3_place reads the clock tree or the placed database
# instead, before any routing repair.
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_1_grt" }]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
puts "stage $stage"

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

# Find the slow corner and the issue registers, the ends of the pick loop
set scene [sta::find_scene slow]
if { $scene == "NULL" } {
  fail "no slow corner"
}
set issue_pins [get_pins -quiet -of_objects [get_cells -quiet {issue_tag* issue_row*}] \
  -filter "direction == input"]
if { [llength $issue_pins] == 0 } {
  fail "no issue register pins"
}

# Route in this session, since parasitics cannot be estimated from the
# stage's guide file. Pin access is not run first, so the routes differ a
# little from the flow's own.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# Propagate clocks only once the tree is built
if { $stage != "3_place" } {
  set_propagated_clock [all_clocks]
}

# Report cells and area
set block [ord::get_db_block]
set cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts "cells $cells"
puts "hold_buffers $hold_buffers"
report_design_area

# Report setup at the slow corner
puts [format "wns_slow_ps %.1f" [expr { 1e12 * [sta::worst_slack_scene $scene max] }]]
puts [format "tns_slow_ps %.1f" [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }]]

# Report the pick loop
set paths [find_timing_paths -to $issue_pins -path_delay max -scenes slow -group_path_count 1]
if { [llength $paths] == 0 } {
  fail "no timed path into the issue registers"
}
set path [lindex $paths 0]
puts [format "pick_loop_slow_ps %.1f to %s" [expr { 1e12 * [$path slack] }] \
  [get_full_name [$path pin]]]

# Measure the cell density in 5 um bins, without the area under macros
set bin [expr { 5 * [$block getDbUnitsPerMicron] }]
set core [$block getCoreArea]
set columns [expr { ([$core dx] + $bin - 1) / $bin }]
set rows [expr { ([$core dy] + $bin - 1) / $bin }]
array set cell_area {}
array set macro_area {}
proc add_box { name box_x0 box_y0 box_x1 box_y1 } {
  upvar $name area
  global bin core columns rows
  set x0 [expr { $box_x0 - [$core xMin] }]
  set y0 [expr { $box_y0 - [$core yMin] }]
  set x1 [expr { $box_x1 - [$core xMin] }]
  set y1 [expr { $box_y1 - [$core yMin] }]
  for { set column [expr { max(0, $x0 / $bin) }] } { $column <= min($columns - 1, ($x1 - 1) / $bin) } { incr column } {
    for { set row [expr { max(0, $y0 / $bin) }] } { $row <= min($rows - 1, ($y1 - 1) / $bin) } { incr row } {
      set dx [expr { min($x1, ($column + 1) * $bin) - max($x0, $column * $bin) }]
      set dy [expr { min($y1, ($row + 1) * $bin) - max($y0, $row * $bin) }]
      set key $column,$row
      set area($key) [expr { ([info exists area($key)] ? $area($key) : 0) + double($dx) * $dy }]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set box [$inst getBBox]
  if { [$master isBlock] } {
    add_box macro_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    add_box cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set dense 0
set peak_density 0.0
foreach key [array names cell_area] {
  set free [expr { double($bin) * $bin - ([info exists macro_area($key)] ? $macro_area($key) : 0) }]
  if { $free < 0.5 * $bin * $bin } {
    continue
  }
  set density [expr { 100 * $cell_area($key) / $free }]
  set peak_density [expr { max($peak_density, $density) }]
  if { $density > 80 } {
    incr dense
  }
}
puts [format "density_bins_5um over_80 %d peak %.1f" $dense $peak_density]

# Count hot routing cells from the global route. The heatmap is only filled
# with the GUI running, so it is read offscreen.
proc count_hot_tiles { heatmap } {
  gui::dump_heatmap Routing $heatmap
  set tiles 0
  set over_90 0
  set over_100 0
  set peak 0.0
  set input [open $heatmap]
  gets $input
  while { [gets $input line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] < 5 } {
      fail "unparsed heatmap line: $line"
    }
    set value [lindex $fields end]
    incr tiles
    if { $value > 90 } {
      incr over_90
    }
    if { $value > 100 } {
      incr over_100
    }
    set peak [expr { max($peak, $value) }]
  }
  close $input
  if { $tiles == 0 } {
    fail "empty heatmap $heatmap"
  }
  puts [format "routing_tiles %d over_90 %d over_100 %d peak %.1f" $tiles $over_90 $over_100 $peak]
}
gui::show "count_hot_tiles [file join $::env(REPORTS_DIR) ${stage}_routing_heatmap.csv]" false
puts "GRT REPORT DONE"
