# Rerouting steps of the ECO, one at a time

set steps [expr { [info exists ::env(TRIAL_STEPS)] ? $::env(TRIAL_STEPS) : "fill grt dpl split drt" }]
set threads [expr { [info exists ::env(TRIAL_THREADS)] ? $::env(TRIAL_THREADS) : 4 }]
set_thread_count $threads
puts "TRIAL steps {$steps}, $threads threads, source $::env(TRIAL_SOURCE)"

# Read the routed design from the database or from its DEF
if { [file extension $::env(TRIAL_SOURCE)] eq ".odb" } {
  read_db $::env(TRIAL_SOURCE)
} else {
  foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(TRIAL_SOURCE)
}
set block [ord::get_db_block]

# Report what the router will start from
set guided 0
set wired 0
set patches 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [llength [$net getGuides]] > 0 } {
    incr guided
  }
  set wire [$net getWire]
  if { [$net isSpecial] || $wire == "NULL" } {
    continue
  }
  incr wired
  $decoder begin $wire
  for { set op [$decoder next] } { $op != 12 } { set op [$decoder next] } {
    # Opcode 8 is a RECT patch
    if { $op == 8 } {
      incr patches
    }
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if { [string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]] } {
    incr fillers
  }
}
puts "TRIAL start: [llength [$block getNets]] nets, $wired wired, $patches patches, $guided with guides,\
  $fillers fill and decap cells, routing layers [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

write_def $::env(TRIAL_BEFORE)

# Remove fill and open the incremental global route
if { "fill" in $steps } {
  remove_fillers
}
if { "grt" in $steps } {
  global_route -start_incremental
}

# Source the trial's edit, whose cells stay free in legalization
if { [info exists ::env(TRIAL_EDIT)] } {
  source $::env(TRIAL_EDIT)
}

# Legalize with every other cell locked, as the ECO does
if { "dpl" in $steps } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

if { "grt" in $steps } {
  global_route -end_incremental
}

# Take the wires off nets that end inside a pin on a seven-gcell tile border
if { "split" in $steps } {
  set gcells [$block getGCellGrid]
  set grid_x [$gcells getGridX]
  set grid_y [$gcells getGridY]
  set tile_x [expr { 7 * ([lindex $grid_x 1] - [lindex $grid_x 0]) }]
  set tile_y [expr { 7 * ([lindex $grid_y 1] - [lindex $grid_y 0]) }]
  set split_pins 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    $decoder begin $wire
    set split 0
    for { set op [$decoder next] } { $op != 12 && !$split } { set op [$decoder next] } {
      if { $op != 4 && $op != 5 } {
        continue
      }
      lassign [$decoder getPoint] x y
      if { ($x - [lindex $grid_x 0]) % $tile_x != 0 && ($y - [lindex $grid_y 0]) % $tile_y != 0 } {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
          puts "TRIAL split pin: [$net getName]"
          set split 1
          break
        }
      }
    }
    if { $split } {
      incr split_pins
      if { [info exists ::env(TRIAL_HOLD)] } {
        lappend ::env(TRIAL_UNROUTE) [$net getName]
      } else {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "TRIAL $split_pins nets with a wire split on a pin are routed again"
}

# Take the wires off the nets named for the trial
if { [info exists ::env(TRIAL_UNROUTE)] && [info exists ::env(TRIAL_HOLD)] } {
  puts "TRIAL [llength $::env(TRIAL_UNROUTE)] named nets are routed with every other net held"
} elseif { [info exists ::env(TRIAL_UNROUTE)] } {
  foreach name $::env(TRIAL_UNROUTE) {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      utl::error FLW 960 "Trial net $name has no wire"
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "TRIAL [llength $::env(TRIAL_UNROUTE)] named nets lose their wires"
}

# Source the trial's own edits
if { [info exists ::env(TRIAL_PRE_ROUTE)] } {
  source $::env(TRIAL_PRE_ROUTE)
}

# Route as the ECO does
if { "drt" in $steps } {
  set arguments [list -droute_end_iter 64 -verbose 1]
  if { [info exists ::env(TRIAL_DRT_ARGS)] } {
    lappend arguments {*}$::env(TRIAL_DRT_ARGS)
  }
  set start [clock seconds]
  if { [info exists ::env(TRIAL_HOLD)] } {
    source $::env(TRIAL_HOLD)
    set violations [eco_route_nets $::env(TRIAL_UNROUTE) [file join [file dirname $::env(TRIAL_AFTER)] scratch] \
                      {*}$arguments]
  } else {
    detailed_route {*}$arguments
    set violations [drt::detailed_route_num_drvs]
  }
  puts "TRIAL detailed_route [join $arguments { }]: [expr { [clock seconds] - $start }] s, $violations violations"
}

if { "fill" in $steps } {
  filler_placement $::env(TRIAL_FILL_CELLS)
  global_connect
}

write_def $::env(TRIAL_AFTER)
if { [info exists ::env(TRIAL_ODB)] } {
  write_db $::env(TRIAL_ODB)
}
