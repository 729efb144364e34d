# Floorplan outline

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Swap in scan flops first, so the outline is sized with them
swap_scan_flops

# Keep an outline given in DIE_AREA and CORE_AREA, as after RTL freeze
if { [env_var_exists_and_non_empty DIE_AREA] } {
  utl::info FLW 920 "Outline fixed by DIE_AREA $::env(DIE_AREA)"
  return
}

# Sum the cell and macro area that counts toward utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size the core for the target utilization. Taps stand 25 um apart in every
# row, with one at each end, so their area follows the core width.
set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { [um [$tap getWidth]] * [um [$tap getHeight]] }]
set aspect $::env(FLOORPLAN_ASPECT)
set utilization $::env(FLOORPLAN_UTILIZATION)

set core_area [expr { ($cell_area + $macro_area) / $utilization }]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set width [expr { sqrt($core_area * $aspect) }]
  set height [expr { $width / $aspect }]
  set taps [expr { ($height / $row_height) * ($width / 25.0 + 2) }]
  set core_area [expr { ($cell_area + $macro_area + $taps * $tap_area) / $utilization }]
}

# Snap the core to whole sites and rows
set width [expr { ceil(sqrt($core_area * $aspect) / $site_width) * $site_width }]
set height [expr { ceil($width / $aspect / $row_height) * $row_height }]
set margin $::env(CORE_MARGIN_UM)
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
utl::info FLW 921 [format "Cells %.1f um2, macros %.1f um2, taps %.0f" \
  $cell_area $macro_area $taps]
utl::info FLW 922 "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
