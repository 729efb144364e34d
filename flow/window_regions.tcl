# Bank window regions

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set utilization $::env(REGION_UTILIZATION)
set channel [dbu $::env(REGION_CHANNEL_UM)]
set halo [dbu $::env(MACRO_KEEPOUT_UM)]
set max_pins 32

# Seed units from cell names. Window cells take their bank group, and every
# other named cell counts against the windows.
set unit_of [dict create]
set open_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst isFixed] || ![$master isCore] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_window\\\[(\d+)\\\]} $name -> window] } {
    dict set unit_of $inst [expr { $window / 4 }]
  } elseif { [regexp {^_\d+_$} $name] } {
    lappend open_cells $inst
  } else {
    dict set unit_of $inst other
  }
}
utl::info FLW 960 "[dict size $unit_of] cells named, [llength $open_cells] to attribute"

# Collect the neighbours of the unnamed cells over signal nets of up to
# max_pins pins
foreach inst $open_cells {
  set neighbours($inst) {}
}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] > $max_pins } {
    continue
  }
  set net_insts {}
  foreach iterm $iterms {
    lappend net_insts [$iterm getInst]
  }
  foreach member $net_insts {
    if { [info exists neighbours($member)] } {
      lappend neighbours($member) {*}$net_insts
    }
  }
}

# Attribute the unnamed cells one level a round by majority of their
# attributed neighbours, ties going to the lowest unit so that reruns agree
set round 0
while { [llength $open_cells] > 0 } {
  set decided [dict create]
  set still_open {}
  foreach inst $open_cells {
    set votes [dict create]
    foreach other $neighbours($inst) {
      if { $other != $inst && [dict exists $unit_of $other] } {
        dict incr votes [dict get $unit_of $other]
      }
    }
    if { [dict size $votes] == 0 } {
      lappend still_open $inst
      continue
    }
    set best {}
    set best_count 0
    foreach unit [lsort [dict keys $votes]] {
      if { [dict get $votes $unit] > $best_count } {
        set best $unit
        set best_count [dict get $votes $unit]
      }
    }
    dict set decided $inst $best
  }
  if { [dict size $decided] == 0 } {
    break
  }
  set unit_of [dict merge $unit_of $decided]
  set open_cells $still_open
  incr round
  utl::info FLW 961 "Round $round: [dict size $decided] cells attributed, [llength $open_cells] open"
}

# Sum each bank group's cells and area
dict for {inst unit} $unit_of {
  if { $unit == "other" } {
    continue
  }
  set master [$inst getMaster]
  lappend group_cells($unit) $inst
  set group_area($unit) [expr { ([info exists group_area($unit)] ? $group_area($unit) : 0)
                          + double([$master getWidth]) * [$master getHeight] }]
}
foreach group [lsort -integer [array names group_cells]] {
  utl::info FLW 962 [format "Bank group %d: %d cells, %.1f um2" $group [llength $group_cells($group)] \
    [expr { $group_area($group) / 1e6 }]]
}

# Find each group's queue RAM and the east edge of the rank RAM keep-out
set rank_edge [$core xMin]
foreach inst [register_files] {
  if { [is_queue_ram $inst] } {
    regexp {queue\D*(\d+)} [$inst getName] -> group
    set queue_ram($group) $inst
  } else {
    set rank_edge [expr { max($rank_edge, [[$inst getBBox] xMax] + $halo) }]
  }
}

proc snap_down { value origin step } {
  return [expr { $origin + (($value - $origin) / $step) * $step }]
}

proc snap_up { value origin step } {
  return [expr { $origin + (($value - $origin + $step - 1) / $step) * $step }]
}

# Draw one rectangle per group under its queue RAM, which sits at the east
# end of the group's slice. A channel is left on the west side, and the
# first region stops at the rank RAM keep-out. Each region is as deep as the
# utilization needs.
set pitch [expr { [$core dx] / [llength [array names queue_ram]] }]
set region_total 0.0
foreach group [lsort -integer [array names group_cells]] {
  set ram_box [$queue_ram($group) getBBox]
  set left [expr { max([$core xMin] + $group * $pitch + $channel, $rank_edge) }]
  set right [expr { min([$core xMin] + ($group + 1) * $pitch, [$core xMax]) }]
  set left [snap_up $left [$core xMin] $site_width]
  set right [snap_down $right [$core xMin] $site_width]
  set top [snap_down [expr { [$ram_box yMin] - $halo }] [$core yMin] $row_height]
  set height [expr { $group_area($group) / $utilization / ($right - $left) }]
  set bottom [snap_down [expr { round($top - $height) }] [$core yMin] $row_height]
  if { $bottom < [$core yMin] } {
    utl::error FLW 965 "Region of bank group $group does not fit under its queue RAM"
  }

  set region [odb::dbRegion_create $block "window_region_$group"]
  odb::dbBox_create $region $left $bottom $right $top
  set slice [odb::dbGroup_create $region "window_region_$group"]
  foreach inst $group_cells($group) {
    $slice addInst $inst
  }
  set region_area [expr { double($right - $left) * ($top - $bottom) }]
  set region_total [expr { $region_total + $region_area }]
  utl::info FLW 963 [format "Region %d: %d cells, %.1f um2 in %.2f-%.2f x %.2f-%.2f um (%.1f%%)" \
    $group [llength $group_cells($group)] [expr { $group_area($group) / 1e6 }] [um $left] [um $right] \
    [um $bottom] [um $top] [expr { 100 * $group_area($group) / $region_area }]]
}
utl::info FLW 964 [format "Regions take %.1f um2" [expr { $region_total / 1e6 }]]
