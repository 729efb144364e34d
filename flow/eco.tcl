# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Read the routed parasitics of the final report. One set of extraction
# rules serves both corners, so the one file stands for both.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Report the starting point
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set db [ord::get_db]
set block [ord::get_db_block]
set margin [expr { $::env(ECO_SETUP_MARGIN) }]

# ECO_NO_EDIT = 1 leaves out every swap, buffer and repair. With
# ECO_FORCE_REROUTE = 1 it gives a trial of the rerouting step on a design
# that the step must leave as it is.
set no_edit [expr { [info exists ::env(ECO_NO_EDIT)] && $::env(ECO_NO_EDIT) == 1 }]

# Worst setup at the slow corner and worst hold at the fast corner, in each
# mode, each in an OpenROAD session with that corner alone, as sign-off
# times them. With both corners loaded in this session, a divided clock gets
# the slow corner's latency up to its divider at the fast corner too: on the
# routed database of run rel1 this session read hold at -4.5 ps where the
# fast corner alone gives +7.5 ps (func) and +8.2 ps (shift), and 28 hold
# buffers and a reroute followed. The decisions below use these figures;
# the repairs still run in this session.
proc single_corner_slacks { odb spef label } {
  set work [file join $::env(RESULTS_DIR) eco_corners_$label]
  file delete -force $work
  file mkdir $work
  set jobs {}
  foreach {corner libs side} [list slow $::env(SLOW_LIB_FILES) max fast $::env(FAST_LIB_FILES) min] {
    foreach {mode sdc} [list func $::env(FUNC_SDC) shift [file join [file dirname $::env(FUNC_SDC)] shift.sdc]] {
      set script [file join $work $mode.$corner.tcl]
      set channel [open $script w]
      puts $channel "suppress_message STA 1212"
      # The mode's case settings, as sign-off reads them, not the flow's
      puts $channel "unset -nocomplain ::env(FLOW_SCAN_EN_FREE)"
      foreach lib $libs {
        puts $channel [list read_liberty $lib]
      }
      puts $channel [list read_db $odb]
      puts $channel [list read_spef $spef]
      puts $channel "set ::clock_tree_built 1"
      puts $channel [list read_sdc $sdc]
      puts $channel "set_propagated_clock \[all_clocks\]"
      puts $channel "puts \"ECO CORNER SLACK \[sta::time_sta_ui \[sta::worst_slack_cmd $side\]\]\""
      close $channel
      lappend jobs [list $mode $corner $side $script [file join $work $mode.$corner.log]]
    }
  }
  set command {}
  foreach job $jobs {
    lassign $job mode corner side script log
    lappend command "openroad -no_init -no_splash -threads 2 -exit $script > $log 2>&1 &"
  }
  exec sh -c "[join $command { }] wait"
  set slacks [dict create]
  foreach job $jobs {
    lassign $job mode corner side script log
    set channel [open $log]
    set text [read $channel]
    close $channel
    if { ![regexp {ECO CORNER SLACK (-?[0-9.eE+-]+)} $text -> slack] } {
      utl::error FLW 970 "No worst slack from the $mode $corner session ($log)"
    }
    dict set slacks $side $mode $slack
    utl::info FLW 969 [format "%s: %s mode, %s corner alone, worst %s slack %.1f ps" \
      $label $mode $corner [dict get {max setup min hold} $side] $slack]
  }
  return [list [tcl::mathfunc::min {*}[dict values [dict get $slacks max]]] \
               [tcl::mathfunc::min {*}[dict values [dict get $slacks min]]]]
}
lassign [single_corner_slacks $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef before] \
  corner_setup_before corner_hold_before

# Pins over their slew or capacitance limit. A violator line that does not
# parse stops the ECO, so that no violator is passed over.
proc electrical_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if { ![string match *VIOLATED* $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)\s*$} $line -> pin] } {
      utl::error FLW 985 "Unparsed line in the slew and capacitance report: $line"
    }
    dict set pins $pin 1
  }
  return $pins
}

# Database net of a violator pin or port
proc violator_net { name } {
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 986 "Violator $name is neither a pin nor a port"
  }
  return [$bterm getNet]
}

# Step 1: SLVT twins, which have the same outline and pins, so that every
# wire stays valid
set swapped [dict create]
set round_swaps {}
proc swap_to_slvt { inst } {
  global db swapped round_swaps
  set master [$inst getMaster]
  if { [string match clkbuf* [$inst getName]] || [string match ICG* [$master getName]] } {
    return 0
  }
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem] } {
    return 0
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth]
       || [$twin getHeight] != [$master getHeight] } {
    return 0
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] [$master getName]
  lappend round_swaps $inst
  return 1
}

# Undo the swaps of a round that make a pin newly miss its slew or
# capacitance limit. An SLVT input loads its net more, so the culprit is a
# swapped cell on the violator's net. When no swapped cell is on that net,
# the whole round is undone.
proc keep_clean_swaps { earlier } {
  global db swapped round_swaps
  set undone 0
  while { 1 } {
    set new {}
    foreach pin [dict keys [electrical_violators]] {
      if { ![dict exists $earlier $pin] } {
        lappend new $pin
      }
    }
    if { [llength $new] == 0 || [llength $round_swaps] == 0 } {
      break
    }
    set culprits [dict create]
    foreach pin $new {
      foreach iterm [[violator_net $pin] getITerms] {
        set inst [$iterm getInst]
        if { [lsearch -exact $round_swaps $inst] >= 0 } {
          dict set culprits $inst 1
        }
      }
    }
    if { [dict size $culprits] == 0 } {
      foreach inst $round_swaps {
        dict set culprits $inst 1
      }
    }
    foreach inst [dict keys $culprits] {
      $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
      dict unset swapped [$inst getName]
      set round_swaps [lsearch -all -inline -not -exact $round_swaps $inst]
      incr undone
    }
    utl::info FLW 987 "[llength $new] new slew or capacitance violators, $undone swaps undone"
  }
  if { [llength $new] > 0 } {
    utl::error FLW 988 "Swaps leave [llength $new] new slew or capacitance violators: [lrange $new 0 9]"
  }
  set round_swaps {}
  return $undone
}

# Step 0: clock skew within each domain. The project's clock report judges
# the late arrival at every register clock pin and register file clock at
# the slow corner against the specification's 80 ps. A clock gate or leaf
# buffer that drives only sinks and whose sinks all arrive early is slowed by
# its Vt twin of the same outline (SLVT to LVT to RVT), which keeps every
# wire. A swap that would make its sinks the latest of the domain is undone.
# The step runs only when ECO_SKEW_AIM is set.
set skew_aim [expr { [info exists ::env(ECO_SKEW_AIM)] && $::env(ECO_SKEW_AIM) ne "" ? $::env(ECO_SKEW_AIM) : "" }]
set register_file_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] \
  -filter "name == rclk || name == wclk"]

proc clock_sink_arrivals { clock } {
  global register_file_clock_pins sink_pins
  set arrivals [dict create]
  set sink_pins [dict create]
  foreach pin [concat [all_registers -clock_pins -clock $clock] $register_file_clock_pins] {
    if { [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      dict set arrivals [get_full_name $pin] $arrival
      dict set sink_pins [get_full_name $pin] $pin
    }
  }
  return $arrivals
}

proc slower_twin { master } {
  global db
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt] } {
    return NULL
  }
  set twin [$db findMaster $stem[dict get {SL L L R} $vt]]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth]
       || [$twin getHeight] != [$master getHeight] } {
    return NULL
  }
  return $twin
}

set slowed [dict create]
set clock_buffers [dict create]
foreach clock [expr { $skew_aim eq "" || $no_edit ? {} : {clk_mc clk_fe clk_q hclk} }] {
  set arrivals [clock_sink_arrivals $clock]
  if { [dict size $arrivals] == 0 } {
    utl::error FLW 976 "No clock sinks found for $clock"
  }
  set values [lsort -real [dict values $arrivals]]
  set skew_before [expr { [lindex $values end] - [lindex $values 0] }]
  for { set round 1 } { $round <= 6 } { incr round } {
    set values [lsort -real [dict values $arrivals]]
    set low [lindex $values 0]
    set high [lindex $values end]
    if { $high - $low <= $skew_aim } {
      break
    }
    # Leaf drivers of the early sinks
    set drivers [dict create]
    dict for {name arrival} $arrivals {
      if { $arrival >= $high - $skew_aim } {
        continue
      }
      set pin [dict get $sink_pins $name]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_nets -of_objects $pin]
      }
    }
    set count 0
    dict for {name net} $drivers {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if { $inst == "NULL" } {
        continue
      }
      set loads {}
      set leaf 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        # A clock gate's clock pin is a sink of the report, but slowing its
        # driver would move the gate's own sinks too
        if { ![dict exists $arrivals [get_full_name $load]]
             || [string match ICG* [get_property [get_cells -of_objects $load] ref_name]] } {
          set leaf 0
          break
        }
        lappend loads [get_full_name $load]
      }
      set master [$inst getMaster]
      set twin [slower_twin $master]
      if { !$leaf || $twin == "NULL" } {
        continue
      }
      $inst swapMaster $twin
      set latest 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set latest [expr { max($latest, [get_property $load arrival_max_rise]) }]
      }
      if { $latest > $high - 2 } {
        $inst swapMaster $master
        continue
      }
      if { ![dict exists $slowed $name] } {
        dict set slowed $name [$master getName]
      }
      incr count
    }
    set arrivals [clock_sink_arrivals $clock]
    if { $count == 0 } {
      break
    }
  }
  set values [lsort -real [dict values $arrivals]]
  set skew_after [expr { [lindex $values end] - [lindex $values 0] }]

  # Where the slowest twin is not enough, a buffer goes between the leaf
  # driver and its sinks in the second step, which places and routes it
  if { $skew_after > $skew_aim } {
    set high [lindex $values end]
    dict for {name arrival} $arrivals {
      if { $arrival >= $high - $skew_aim } {
        continue
      }
      set pin [dict get $sink_pins $name]
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      if { [dict exists $clock_buffers $net_name] } {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set leaf 1
      foreach load $loads {
        if { ![dict exists $arrivals [get_full_name $load]]
             || [string match ICG* [get_property [get_cells -of_objects $load] ref_name]]
             || [dict get $arrivals [get_full_name $load]] >= $high - $skew_aim } {
          set leaf 0
        }
      }
      if { $leaf } {
        dict set clock_buffers $net_name [list $clock [llength $loads] $net]
      }
    }
  }
  utl::info FLW 975 [format "%s skew: %.1f ps before, %.1f ps after (aim %s ps), sinks %.1f to %.1f ps" \
    $clock $skew_before $skew_after $skew_aim [lindex $values 0] [lindex $values end]]
}
dict for {name master} $slowed {
  utl::info FLW 977 "Slowed clock cell $name from $master to [[[$block findInst $name] getMaster] getName]"
}
dict for {net_name plan} $clock_buffers {
  utl::info FLW 978 "Clock net $net_name of [lindex $plan 0]: [lindex $plan 1] early sinks get a delay buffer"
}

set start_violators [electrical_violators]
utl::info FLW 981 "[dict size $start_violators] pins over their slew or capacitance limit"

# Speed up the drivers of pins over their slew limit
set drivers [dict create]
foreach pin [dict keys $start_violators] {
  foreach iterm [[violator_net $pin] getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set drivers [$iterm getInst] 1
    }
  }
}
set count 0
foreach inst [expr { $no_edit ? {} : [dict keys $drivers] }] {
  incr count [swap_to_slvt $inst]
}
set undone [keep_clean_swaps $start_violators]
utl::info FLW 982 "Slew drivers: [dict size $drivers] found, $count swapped, $undone undone"

# Swap the cells of each failing path until setup clears the margin.
# ECO_SKIP_PATH_SWAPS = 1 leaves the paths to the second step, as a trial of
# its sizing and buffering on a design that the swaps would clear.
set skip_path_swaps [expr { [info exists ::env(ECO_SKIP_PATH_SWAPS)] && $::env(ECO_SKIP_PATH_SWAPS) == 1 }]
for { set round 1 } { !$skip_path_swaps && !$no_edit && $round <= 8 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }
  set earlier [electrical_violators]
  set count 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm ne "" && $iterm != "NULL" } {
        incr count [swap_to_slvt [$iterm getInst]]
      }
    }
  }
  set undone [keep_clean_swaps $earlier]
  utl::info FLW 982 "Round $round: [llength $paths] endpoints under $margin ps,\
    $count cells swapped, $undone undone"
  if { $count == $undone } {
    break
  }
}
utl::info FLW 983 "Swapped [dict size $swapped] cells to SLVT"

puts "After the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set open_violators [electrical_violators]
utl::info FLW 989 "Swaps leave setup at $setup_slack ps, hold at $hold_slack ps and\
  [dict size $open_violators] slew or capacitance violators (both corners loaded)"

# Judge hold by the fast corner alone. Vt swaps change no wire, so the
# database written before the ECO still holds for that session's hold
# figure: a swap to SLVT only speeds a path up, so it is timed again when
# any cell was swapped.
if { [dict size $swapped] > 0 } {
  set swapped_odb $::env(RESULTS_DIR)/6_eco_swapped.odb
  write_db $swapped_odb
  lassign [single_corner_slacks $swapped_odb $::env(RESULTS_DIR)/6_final.spef swapped] \
    corner_setup corner_hold
  file delete $swapped_odb
} else {
  set corner_setup $corner_setup_before
  set corner_hold $corner_hold_before
}
utl::info FLW 968 "One corner at a time: setup $corner_setup ps, hold $corner_hold ps;\
  the ECO's session reads hold $hold_slack ps with both corners"
set hold_slack $corner_hold

# Find split leaf gates whose clock pin the tree left unconnected. The tree
# builder can drop one sink of clk_mc; such a gate must hang on the leaf net
# of its nearest split sibling, which shares its enable.
set floating_gates {}
foreach inst [$block getInsts] {
  if { ![regexp {^(.*)_split_\d+$} [$inst getName] -> original] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin != "NULL" && [$clock_pin getNet] == "NULL" } {
    lappend floating_gates [list $inst $original]
  }
}
utl::info FLW 995 "[llength $floating_gates] split leaf gates with an unconnected clock pin"

# Register clock pins to hang one level lower in the tree. The tree builder
# can leave a register on a net above the leaf buffers, where its clock
# arrives before the rest of its domain. ECO_CLOCK_LEAF_PINS lists such clock
# pins; each moves to the output net of the nearest leaf buffer on its net,
# and both nets are routed again.
set leaf_moves {}
if { [info exists ::env(ECO_CLOCK_LEAF_PINS)] } {
  foreach pin_name $::env(ECO_CLOCK_LEAF_PINS) {
    set pin [get_pins -quiet -hierarchical $pin_name]
    if { [llength $pin] != 1 } {
      utl::error FLW 957 "ECO_CLOCK_LEAF_PINS entry $pin_name matches [llength $pin] pins, not one"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 957 "ECO_CLOCK_LEAF_PINS entry $pin_name is not connected"
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance -1
    foreach other [$net getITerms] {
      set leaf [$other getInst]
      if { [[$other getMTerm] getIoType] ne "INPUT" || ![string match clkbuf_leaf_* [$leaf getName]] } {
        continue
      }
      set leaf_net ""
      foreach output [$leaf getITerms] {
        if { [[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] != "NULL" } {
          set leaf_net [$output getNet]
        }
      }
      if { $leaf_net eq "" } {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 958 "No leaf buffer on [$net getName] for $pin_name"
    }
    lappend leaf_moves [list $iterm $net $best $best_distance]
  }
}
utl::info FLW 956 "[llength $leaf_moves] register clock pins to move onto a leaf net"

# Slow the drivers of named hold pins by Vt
# ECO_HOLD_PINS lists pins that sign-off finds short of hold while the
# sessions above do not: sign-off times the input ports against the mean
# clock arrival of their port registers, which the SDC alone does not give.
# A slower twin has the same footprint and pins, so no wire changes.
set hold_pins {}
if { [info exists ::env(ECO_HOLD_PINS)] } {
  set hold_pins $::env(ECO_HOLD_PINS)
}
foreach pin_name $hold_pins {
  set pin [get_pins -quiet -hierarchical $pin_name]
  if { [llength $pin] != 1 } {
    utl::error FLW 999 "ECO_HOLD_PINS entry $pin_name matches [llength $pin] pins, not one"
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  set twin [slower_twin [$driver getMaster]]
  if { $twin == "NULL" } {
    utl::error FLW 998 "No slower twin of [[$driver getMaster] getName] drives $pin_name"
  }
  utl::info FLW 998 "Hold: [$driver getName] from [[$driver getMaster] getName] to [$twin getName],\
    ahead of [get_full_name $pin]"
  $driver swapMaster $twin
}

# Step 2: buffers and sizing where the swaps fall short, then legalize and
# reroute the changed nets
set rerouted 0
set violations 0
# ECO_FORCE_REROUTE = 1 runs this step even when the swaps suffice, as a
# trial of the rerouting ECO on a design that needs none
set force_reroute [expr { [info exists ::env(ECO_FORCE_REROUTE)] && $::env(ECO_FORCE_REROUTE) == 1 }]
set repair [expr { !$no_edit }]
if { $force_reroute || [dict size $clock_buffers] > 0 || $setup_slack < $margin || $hold_slack < 0
     || [dict size $open_violators] > 0 || [llength $floating_gates] > 0
     || [llength $leaf_moves] > 0 } {
  set rerouted 1

  # Record every cell's master, place and orientation, and every net's pins
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets_before [$net getName] [lsort $pins]
  }

  # Write the wiring as read, for the comparison after routing
  write_def $::env(RESULTS_DIR)/6_eco_before.def

  # Repair on the routed parasitics, each repair only where it is needed
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)

  # Delay buffers on the clock nets of early sinks, beside their driver
  set count 0
  dict for {net_name plan} $clock_buffers {
    set net [lindex $plan 2]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects $net -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) -net $net -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_skew_buf_$count -net_name eco_skew_net_$count
    incr count
  }
  # Connect each floating clock pin to its nearest sibling's clock net
  foreach entry $floating_gates {
    lassign $entry inst original
    lassign [$inst getLocation] x y
    set best ""
    set best_distance -1
    foreach sibling [$block getInsts] {
      set name [$sibling getName]
      if { $sibling eq $inst || ($name ne $original && ![string match "${original}_split_*" $name]) } {
        continue
      }
      set net [[$sibling findITerm CLK] getNet]
      if { $net == "NULL" } {
        continue
      }
      lassign [$sibling getLocation] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 996 "No clocked sibling for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    utl::info FLW 997 "Connected [$inst getName]/CLK to [$best getName],\
      [ord::dbu_to_microns $best_distance] um from its sibling"
  }

  # Move each listed register clock pin onto its leaf net
  foreach entry $leaf_moves {
    lassign $entry iterm from to distance
    $iterm disconnect
    $iterm connect $to
    utl::info FLW 959 "Moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from\
      [$from getName] to [$to getName], [ord::dbu_to_microns $distance] um from its leaf buffer"
  }

  if { $repair && ([dict size $open_violators] > 0 || $force_reroute) } {
    repair_design -verbose
  }
  if { $repair && ([sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin || $force_reroute) } {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
  }

  # Mend only hold misses, and only when the fast corner alone has one. The
  # flow's hold margin would add buffers on hundreds of nets that sign-off
  # passes, and each touched net must be routed again.
  if { $repair && ($corner_hold < 0 || $force_reroute) } {
    repair_timing -hold -hold_margin 2 -verbose
  }

  # Lock every unchanged cell while the new and resized ones are legalized.
  # A free legalizer shifts and flips untouched cells whose wires stay, and
  # the router then finds no access point on their pins (DRT-1231).
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before [$inst getName]] } {
      continue
    }
    if { [lindex [dict get $cells_before [$inst getName]] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set placement_violations [check_placement -verbose]
  if { $placement_violations ne "" && $placement_violations != 0 } {
    utl::error FLW 994 "Legalization leaves $placement_violations placement violations"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Find the new, resized and moved cells
  set changed [dict create]
  set counts [dict create new 0 resized 0 moved 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      dict set changed $name $inst
      dict incr counts new
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if { $master ne [[$inst getMaster] getName] } {
      dict set changed $name $inst
      dict incr counts resized
    }
    if { [list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      dict set changed $name $inst
      dict incr counts moved
    }
  }

  # Take the wires off every net whose pins changed, moved or were reconnected
  set touched [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins $name/[[$iterm getMTerm] getName]
      if { [dict exists $changed $name] } {
        set moved 1
      }
    }
    if { $moved || ![dict exists $nets_before [$net getName]]
         || [dict get $nets_before [$net getName]] ne [lsort $pins] } {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 980 "ECO cells: [dict get $counts new] new, [dict get $counts resized] resized,\
    [dict get $counts moved] moved; [dict size $touched] nets to route"
  global_route -end_incremental

  # Wait for 32 GB of free memory before routing, since the machine is
  # shared with full flow runs that reach 30 GB in detailed routing
  while { 1 } {
    set meminfo [open /proc/meminfo]
    set text [read $meminfo]
    close $meminfo
    if { ![regexp {MemAvailable:\s+(\d+) kB} $text -> available] } {
      utl::error FLW 990 "No MemAvailable line in /proc/meminfo"
    }
    set available [expr { $available / 1048576 }]
    if { $available >= 32 } {
      break
    }
    utl::info FLW 991 "$available GB available, waiting for 32 GB before routing"
    after 60000
  }

  # Route the touched nets with every other net held. A plain detailed_route
  # on this routed database checks every net again and reroutes the nets
  # near any marker that it finds, clock nets among them, and the held nets
  # need no access points, so wires split on a pin at a tile border stay.
  set violations [eco_route_nets [dict keys $touched] $::env(RESULTS_DIR)/eco_route \
                    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
  utl::info FLW 993 "Detailed routing leaves $violations violations"

  # Fill and connect supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Extract the new wires as the final report does, in a session of its own.
  # OpenRCX rewrites every wire of the database that it extracts and drops
  # every patch, which breaks minimum area and via enclosure on every net, so
  # the database that this session writes must never be extracted.
  set extract_odb $::env(RESULTS_DIR)/6_eco_extract.odb
  set extract_script $::env(RESULTS_DIR)/6_eco_extract.tcl
  write_db $extract_odb
  set channel [open $extract_script w]
  puts $channel [list read_db $extract_odb]
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $channel [list write_spef $::env(RESULTS_DIR)/6_eco.spef]
  close $channel
  if { [catch { exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $extract_script \
                  > $::env(LOG_DIR)/6_eco_extract.log 2>@1 } message] } {
    utl::error FLW 937 "Extraction session failed, see $::env(LOG_DIR)/6_eco_extract.log: $message"
  }
  file delete $extract_odb
  read_spef $::env(RESULTS_DIR)/6_eco.spef

  # Compare every other net's wiring with the database as read. The touched
  # nets and any net that the repairs removed may differ.
  write_def $::env(RESULTS_DIR)/6_eco_after.def
  set allowed [dict keys $touched]
  foreach name [dict keys $nets_before] {
    if { [$block findNet $name] == "NULL" } {
      lappend allowed $name
    }
  }
  set channel [open $::env(RESULTS_DIR)/6_eco_routed_nets.txt w]
  puts $channel [join $allowed "\n"]
  close $channel
  set compare_log $::env(REPORTS_DIR)/6_eco_net_compare.log
  set compare_status [catch {
    exec python3 $::env(PROJECT_DIR)/scripts/def_net_compare.py \
      $::env(RESULTS_DIR)/6_eco_before.def $::env(RESULTS_DIR)/6_eco_after.def \
      --allow-file $::env(RESULTS_DIR)/6_eco_routed_nets.txt > $compare_log 2>@1
  }]
  set channel [open $compare_log]
  set compare_text [read $channel]
  close $channel
  if { ![regexp {(\d+) nets compared, (\d+) changed, (\d+) allowed to change} $compare_text -> \
          compared changed_nets allowed_changed] } {
    utl::error FLW 939 "No result in the net comparison ($compare_log)"
  }
  utl::info FLW 938 "Net comparison: $compared nets, $changed_nets changed outside the ECO's\
    [llength $allowed] nets, $allowed_changed of those changed ($compare_log)"
}

# Clock skew after the ECO, as the project's clock report measures it
foreach clock {clk_mc clk_fe clk_q hclk} {
  set values [lsort -real [dict values [clock_sink_arrivals $clock]]]
  set skew [expr { [lindex $values end] - [lindex $values 0] }]
  utl::info FLW 979 [format "%s skew after the ECO: %.1f ps, sinks %.1f to %.1f ps" \
    $clock $skew [lindex $values 0] [lindex $values end]]
  if { $skew > 80 } {
    utl::warn FLW 974 [format "%s skew %.1f ps is over the specification's 80 ps" $clock $skew]
  }
}

# Report the result
puts "After the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 967 "Both corners loaded: setup $setup_slack ps, hold $hold_slack ps"

# The misses are judged one corner at a time, as sign-off does
if { $rerouted } {
  set eco_odb $::env(RESULTS_DIR)/6_eco_routed.odb
  write_db $eco_odb
  lassign [single_corner_slacks $eco_odb $::env(RESULTS_DIR)/6_eco.spef after] setup_slack hold_slack
  file delete $eco_odb
} else {
  set setup_slack $corner_setup
  set hold_slack $corner_hold
}
utl::info FLW 966 "After the ECO, one corner at a time: setup $setup_slack ps, hold $hold_slack ps"
set end_violators [electrical_violators]
set new_violators {}
foreach pin [dict keys $end_violators] {
  if { ![dict exists $start_violators $pin] } {
    lappend new_violators $pin
  }
}
if { [dict size $end_violators] > [llength $new_violators] } {
  utl::warn FLW 995 "[expr { [dict size $end_violators] - [llength $new_violators] }]\
    pins stay over their slew or capacitance limit from before the ECO"
}

# Stop on any miss that the ECO leaves, with the database kept for a look
set misses {}
if { $violations > 0 } {
  lappend misses "$violations routing violations"
}
if { $rerouted && ![design_is_routed] } {
  lappend misses "unrouted nets"
}
if { $rerouted && ($compare_status != 0 || $changed_nets > 0) } {
  lappend misses "wiring changed on nets outside the ECO (comparison status $compare_status)"
}
if { $hold_slack < 0 } {
  lappend misses "hold slack $hold_slack ps"
}
if { $setup_slack < 0 } {
  lappend misses "setup slack $setup_slack ps"
}
if { [llength $new_violators] > 0 } {
  lappend misses "[llength $new_violators] new slew or capacitance violators"
}
if { [llength $misses] > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/6_eco-failed.odb
  utl::error FLW 984 "The ECO leaves [join $misses {, }]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
