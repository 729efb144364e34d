# Bank-group slices

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set utilization $::env(SLICE_UTILIZATION)
set channel [dbu $::env(SLICE_CHANNEL_UM)]
set halo [dbu $::env(MACRO_KEEPOUT_UM)]
set max_fanout 12
set rounds $::env(SLICE_ROUNDS)

# Seed each bank group with its windows and its queue
set group_of [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_window\\\[(\d+)\\\]} $name -> window] } {
    dict set group_of $inst [expr { $window / 4 }]
  } elseif { [regexp {^u_queue_g\\\[(\d+)\\\]} $name -> group] } {
    dict set group_of $inst $group
  }
}
utl::info FLW 940 "[dict size $group_of] window and queue cells seed the slices"

# Grow each group through the unnamed logic. A cell joins a group only when
# every grouped neighbour belongs to that group, so logic shared between
# bank groups, such as the picker tree, stays free.
proc signal_neighbours { inst max_fanout } {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] > $max_fanout } {
      continue
    }
    foreach other $iterms {
      lappend result [$other getInst]
    }
  }
  return $result
}

for { set round 1 } { $round <= $rounds } { incr round } {
  set joined [dict create]
  foreach inst [$block getInsts] {
    if { [dict exists $group_of $inst] || [$inst isFixed]
         || ![[$inst getMaster] isCore] } {
      continue
    }
    set groups {}
    foreach other [signal_neighbours $inst $max_fanout] {
      if { [dict exists $group_of $other] } {
        lappend groups [dict get $group_of $other]
      }
    }
    set groups [lsort -unique $groups]
    if { [llength $groups] == 1 } {
      dict set joined $inst [lindex $groups 0]
    }
  }
  set group_of [dict merge $group_of $joined]
  utl::info FLW 941 "Round $round: [dict size $joined] cells joined, [dict size $group_of] in slices"
}

# Sum the cell area of each group
set groups [lsort -integer -unique [dict values $group_of]]
foreach group $groups {
  set area($group) 0
  set members($group) {}
}
dict for {inst group} $group_of {
  set master [$inst getMaster]
  set area($group) [expr { $area($group) + double([$master getWidth]) * [$master getHeight] }]
  lappend members($group) $inst
}

# Find each group's queue RAM
foreach inst [register_files] {
  if { [is_queue_ram $inst] && [regexp {queue\D*(\d+)} [$inst getName] -> group] } {
    set queue_ram($group) $inst
  }
}

# Find the east edge of the rank RAMs, which bounds the first slice
set west_edge [$core xMin]
foreach inst [register_files] {
  if { ![is_queue_ram $inst] } {
    set west_edge [expr { max($west_edge, [[$inst getBBox] xMax] + $halo) }]
  }
}

proc snap { value origin step } {
  return [expr { $origin + (($value - $origin) / $step) * $step }]
}

# Draw each slice under its queue RAM. The region gets the area that brings
# the group to SLICE_UTILIZATION: the strip beside the RAM pins first, then
# a column down from the RAM, both inside the slice minus a channel each side.
set slice_width [expr { [$core dx] / [llength [array names queue_ram]] }]
foreach group $groups {
  set ram_box [$queue_ram($group) getBBox]
  set left [expr { [$core xMin] + $group * $slice_width + $channel }]
  set right [expr { [$core xMin] + ($group + 1) * $slice_width - $channel }]
  set column_left [expr { max($left, $west_edge + $channel) }]
  set left [snap $left [$core xMin] $site_width]
  set right [snap $right [$core xMin] $site_width]
  set column_left [snap $column_left [$core xMin] $site_width]
  set strip_right [snap [expr { [$ram_box xMin] - $halo }] [$core xMin] $site_width]
  set top [snap [expr { [$ram_box yMin] - $halo }] [$core yMin] $row_height]

  set needed [expr { $area($group) / $utilization }]
  set strip_area [expr { double($strip_right - $left) * ([$core yMax] - $top) }]
  set column_height [expr { ($needed - $strip_area) / ($right - $column_left) }]
  set bottom [snap [expr { round($top - $column_height) }] [$core yMin] $row_height]
  set bottom [expr { max($bottom, [$core yMin]) }]

  set region [odb::dbRegion_create $block "slice_$group"]
  odb::dbBox_create $region $left $top $strip_right [$core yMax]
  odb::dbBox_create $region $column_left $bottom $right $top
  set slice [odb::dbGroup_create $region "slice_$group"]
  foreach inst $members($group) {
    $slice addInst $inst
  }
  set region_area [expr { $strip_area + double($right - $column_left) * ($top - $bottom) }]
  utl::info FLW 942 [format "Slice %d: %d cells, %.1f um2 in %.1f um2 (%.1f%%), column %.2f-%.2f x %.2f-%.2f um" \
    $group [llength $members($group)] [expr { $area($group) / 1e6 }] [expr { $region_area / 1e6 }] \
    [expr { 100 * $area($group) / $region_area }] [um $column_left] [um $right] [um $bottom] [um $top]]
}
