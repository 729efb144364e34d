# Outline and utilization

set failures 0

proc result { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS  $item  $detail"
  } else {
    puts "FAIL  $item  $detail"
    incr failures
  }
}

proc finish { } {
  global failures skipped
  if { $failures > 0 } {
    puts "UTILIZATION FAIL: $failures items"
    exit 1
  }
  puts "UTILIZATION PASS$skipped"
  exit 0
}

proc um { block dbu } {
  return [expr { double($dbu) / [$block getDbUnitsPerMicron] }]
}

proc um2 { block box } {
  return [expr { [um $block [$box dx]] * [um $block [$box dy]] }]
}

# Sum the area of each kind of instance. Fill and decap count as neither
# cells nor taps.
proc areas { block } {
  set areas {cells 0.0 taps 0.0 macros 0.0 other 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }]
    if { [$master isBlock] } {
      dict set areas macros [expr { [dict get $areas macros] + $area }]
    } elseif { [string match TAPCELL* [$master getName]] } {
      dict set areas taps [expr { [dict get $areas taps] + $area }]
    } elseif { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      dict set areas other [expr { [dict get $areas other] + $area }]
    } else {
      dict set areas cells [expr { [dict get $areas cells] + $area }]
    }
  }
  return $areas
}

# Read one database into a database object of its own
proc open_block { variable } {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    result 0 "$variable" "no readable database in $variable"
    finish
  }
  puts "Reading $::env($variable)"
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $::env($variable) } message] || [$db getChip] == "NULL" } {
    result 0 "$variable" "cannot read $::env($variable): $message"
    finish
  }
  return [[$db getChip] getBlock]
}

set target_aspect 1.4
set target_utilization 0.54
set skipped ""

# Report the design's outline and areas
set block [open_block DESIGN_ODB]
set die [$block getDieArea]
set core [$block getCoreArea]
set areas [areas $block]
set core_area [um2 $block $core]
puts [format "INFO  die  %.3f x %.3f um, %.1f um2" [um $block [$die dx]] [um $block [$die dy]] \
  [um2 $block $die]]
puts [format "INFO  core  %.3f x %.3f um, %.1f um2" [um $block [$core dx]] [um $block [$core dy]] \
  $core_area]
puts [format "INFO  areas  cells %.1f um2, taps %.1f um2, macros %.1f um2, fill and decap %.1f um2 left out" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas other]]
set used [expr { [dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros] }]
puts [format "INFO  utilization  %.1f%% (cells, taps and macros over the core)" \
  [expr { 100 * $used / $core_area }]]

# Check the outline: a rectangle of 1.4:1 with the long edge south
set aspect [expr { double([$die dx]) / [$die dy] }]
set long_edge [expr { [$die dx] > [$die dy] ? "south and north" : "west and east" }]
set rectangle [[$block getDieAreaPolygon] isRect]
result $rectangle "die shape" [expr { $rectangle ? "rectangle" : "not a rectangle" }]
result [expr { abs($aspect / $target_aspect - 1) <= 0.01 }] "aspect" \
  [format "%.4f:1, target %.1f:1 within 1%%" $aspect $target_aspect]
result [expr { [$die dx] > [$die dy] }] "long edge" "$long_edge"

# The rest needs the floorplan database
if { ![info exists ::env(FLOORPLAN_ODB)] } {
  puts "SKIP  starting utilization  no FLOORPLAN_ODB given"
  puts "SKIP  outline derivation  no FLOORPLAN_ODB given"
  set skipped ", starting utilization and outline derivation not checked"
  finish
}

# Check the starting utilization, counting cells, taps and macros
set floorplan [open_block FLOORPLAN_ODB]
set start [areas $floorplan]
set start_core [um2 $floorplan [$floorplan getCoreArea]]
set start_used [expr { [dict get $start cells] + [dict get $start taps] + [dict get $start macros] }]
set start_utilization [expr { $start_used / $start_core }]
result [expr { abs($start_utilization - $target_utilization) <= 0.01 }] "starting utilization" \
  [format "%.2f%% at the floorplan (%.2f%% without taps), target %.0f%% within 1 point" \
    [expr { 100 * $start_utilization }] \
    [expr { 100 * ($start_used - [dict get $start taps]) / $start_core }] \
    [expr { 100 * $target_utilization }]]

# Derive the outline from the floorplan areas, as the flow sizes it
if { [info exists ::env(FLOW_CONFIG)] } {
  set config [open $::env(FLOW_CONFIG)]
  set found [regexp -line {^export\s+CORE_MARGIN_UM\s*=\s*(\S+)} [read $config] -> margin]
  close $config
  if { !$found } {
    result 0 "core margin" "CORE_MARGIN_UM is not set in $::env(FLOW_CONFIG)"
    finish
  }
  set margin_source $::env(FLOW_CONFIG)
} else {
  set margin [um $floorplan [expr { [[$floorplan getCoreArea] xMin] - [[$floorplan getDieArea] xMin] }]]
  set margin_source "the floorplan database"
}
set site [[lindex [$floorplan getRows] 0] getSite]
set site_width [um $floorplan [$site getWidth]]
set row_height [um $floorplan [$site getHeight]]
set need_area [expr { $start_used / $target_utilization }]
set need_width [expr { sqrt($need_area * $target_aspect) }]
set need_height [expr { $need_width / $target_aspect }]
set core_width [expr { ceil($need_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_width / $target_aspect / $row_height) * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts "INFO  derivation  from the floorplan database"
puts [format "      cells %.1f + taps %.1f + macros %.1f = %.1f um2" [dict get $start cells] \
  [dict get $start taps] [dict get $start macros] $start_used]
puts [format "      core at %.0f%%: %.1f um2, %.3f x %.3f um at %.1f:1" \
  [expr { 100 * $target_utilization }] $need_area $need_width $need_height $target_aspect]
puts [format "      on whole sites (%.3f um) and rows (%.3f um): %.3f x %.3f um" \
  $site_width $row_height $core_width $core_height]
puts [format "      core margin %.3f um from %s" $margin $margin_source]
puts [format "      die %.3f x %.3f um, %.1f um2" $die_width $die_height \
  [expr { $die_width * $die_height }]]
puts [format "      actual die %.3f x %.3f um" [um $block [$die dx]] [um $block [$die dy]]]

finish
