# Routing of ECO nets

set ::eco_route_script [file normalize [info script]]

# Hold a net out of the router's reach. Its wire is detached and kept as it
# is, and a special wire with a copy of each segment, via and patch stands in
# for it. The router never rips up or rewrites a special net, but checks the
# new wires against its shapes. Shapes get a wire shape type other than
# NONE, because the router would extend a NONE segment by half its width.
proc eco_hold_net { net } {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y IOWIRE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] IOWIRE
        }
      }
    }

    # Copy the patches, which the path iterator skips
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for { set op [$decoder next] } { $op != 12 } { set op [$decoder next] } {
      if { $op == 4 || $op == 5 } {
        lassign [$decoder getPoint] x y
      } elseif { $op == 8 } {
        lassign [eco_patch_offsets $wire $decoder] x1 y1 x2 y2
        odb::dbSBox_create $special [$decoder getLayer] \
          [expr { $x + min($x1, $x2) }] [expr { $y + min($y1, $y2) }] \
          [expr { $x + max($x1, $x2) }] [expr { $y + max($y1, $y2) }] IOWIRE
      }
    }
    $wire detach
  }

  # Keep the global route guides, since the router stops on a special net with guides
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  return [list $wire $guides]
}

# Read the offsets of the patch at the decoder from the wire's data, because
# the decoder's getRect has no Tcl binding. They count from the point before.
proc eco_patch_offsets { wire decoder } {
  set index [$decoder getJunctionId]
  return [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
            [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
}

# Give a held net its own wire and guides back
proc eco_release_net { net kept } {
  lassign $kept wire guides
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if { $wire != "NULL" } {
    $wire attach $net
  }
  foreach saved $guides {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Write a wire as the list of its decoder steps, with names in place of objects
proc eco_wire_steps { wire } {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for { set op [$decoder next] } { $op != 12 } { set op [$decoder next] } {
    set index [$decoder getJunctionId]
    switch $op {
      0 {
        lappend steps [list path $index [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction $index [[$decoder getLayer] getName] [$decoder getWireType] \
                         [$decoder getJunctionValue]]
      }
      4 {
        lappend steps [list point $index {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point $index {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend steps [list via $index [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list tech_via $index [[$decoder getTechVia] getName]]
      }
      8 {
        lappend steps [list rect $index {*}[eco_patch_offsets $wire $decoder]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm $index [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend steps [list bterm $index [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lappend steps [list rule $index [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      default {
        utl::error FLW 945 "Wire of [[$wire getNet] getName] holds decoder step $op, which the ECO cannot copy"
      }
    }
  }
  return $steps
}

# Build a net's wire from decoder steps. A path opens on the step after it,
# once a following rule step is known.
proc eco_wire_build { net steps vias } {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set open {}
  foreach step [concat $steps [list end]] {
    lassign $step kind index
    if { $open ne "" } {
      lassign $open open_kind layer type junction
      set rule NULL
      if { $kind eq "rule" } {
        lassign $step - - rule_name rule_layer
        set ndr [$block findNonDefaultRule $rule_name]
        if { $ndr == "NULL" } {
          set ndr [$tech findNonDefaultRule $rule_name]
        }
        if { $ndr == "NULL" } {
          utl::error FLW 946 "Non-default rule $rule_name of [$net getName] not found"
        }
        set rule [$ndr getLayerRule [$tech findLayer $rule_layer]]
      }
      set start [expr { $open_kind eq "path" ? [$tech findLayer $layer] : [dict get $ids $junction] }]
      if { $rule == "NULL" } {
        $encoder newPath $start $type
      } else {
        $encoder newPath $start $type $rule
      }
      set open {}
      if { $kind eq "rule" } {
        continue
      }
    }
    switch $kind {
      path {
        set open [list path [lindex $step 2] [lindex $step 3] {}]
      }
      junction {
        set open [list junction [lindex $step 2] [lindex $step 3] [lindex $step 4]]
      }
      point {
        dict set ids $index [$encoder addPoint {*}[lrange $step 2 end]]
      }
      via {
        dict set ids $index [$encoder addVia [dict get $vias [lindex $step 2]]]
      }
      tech_via {
        dict set ids $index [$encoder addTechVia [$tech findVia [lindex $step 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $step 2 end]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $step 2]] findITerm [lindex $step 3]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 2]]
      }
      end {
        $encoder end
      }
    }
  }
}

# Hold every net but the named ones in the scratch session, route those, and
# write their wires as decoder steps for the ECO's session to copy
proc eco_route_scratch { names layers arguments steps_file } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign $layers signal clock
  set_routing_layers -signal $signal {*}[expr { $clock eq "" ? "" : "-clock $clock" }]

  set routed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 947 "ECO net $name not in the scratch DEF"
    }
    dict set routed $name $net
  }

  # Hold every other signal net
  set start [clock seconds]
  set held 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $routed [$net getName]] } {
      continue
    }
    eco_hold_net $net
    incr held
  }
  utl::info FLW 948 "$held nets held, [dict size $routed] nets to route ([expr { [clock seconds] - $start }] s)"

  # Route the named nets alone
  set violations 0
  if { [dict size $routed] > 0 } {
    global_route -verbose
    detailed_route {*}$arguments
    set violations [drt::detailed_route_num_drvs]
  }

  # Write the new wires and the block vias that they use
  set channel [open $steps_file w]
  puts $channel [list set eco_violations $violations]
  set vias [dict create]
  dict for {name net} $routed {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      utl::error FLW 949 "ECO net $name has no wire after routing"
    }
    set steps [eco_wire_steps $wire]
    foreach step $steps {
      if { [lindex $step 0] eq "via" } {
        dict set vias [lindex $step 2] 1
      }
    }
    puts $channel [list dict set eco_wires $name $steps]
  }
  foreach name [dict keys $vias] {
    set boxes {}
    foreach box [[$block findVia $name] getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $channel [list dict set eco_vias $name $boxes]
  }
  close $channel
}

# Route the named nets and nothing else. A scratch session reads the design
# from a DEF, holds every other signal net and routes, and the new wires are
# then copied into this session's database. Held nets keep every wire, via
# and patch. A plain detailed_route in this session would not keep them,
# because on a routed database the router checks every net again and
# reroutes the nets near any marker that it finds, clock nets among them.
# Nets held in this session instead stop OpenROAD with signal 11 once
# routing ends. Extra arguments go to detailed_route.
proc eco_route_nets { names folder args } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 940 "ECO net $name not found"
    }
    if { [$net isSpecial] } {
      utl::error FLW 941 "ECO net $name is a special net"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Hand the design to the scratch session with the block's layer range
  file mkdir $folder
  set def [file join $folder eco_route_in.def]
  set steps_file [file join $folder eco_route_wires.tcl]
  set script [file join $folder eco_route_scratch.tcl]
  file delete -force $steps_file
  write_def $def
  set signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set clock ""
  if { [$block getMinLayerForClock] > 0 } {
    set clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
  }
  set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  set channel [open $script w]
  puts $channel [list source $::eco_route_script]
  puts $channel [list set_thread_count [ord::thread_count]]
  foreach lef $lefs {
    puts $channel [list read_lef $lef]
  }
  puts $channel [list read_def $def]
  puts $channel [list eco_route_scratch $names [list $signal $clock] $args $steps_file]
  close $channel

  # Run the scratch session
  set log [file join $folder eco_route_scratch.log]
  set start [clock seconds]
  utl::info FLW 950 "Routing [llength $names] nets in a scratch session ($log)"
  if { [catch { exec openroad -no_init -no_splash -exit $script > $log 2>@1 } message] } {
    utl::error FLW 951 "Scratch routing session failed, see $log: $message"
  }
  if { ![file exists $steps_file] } {
    utl::error FLW 952 "Scratch routing session wrote no wires, see $log"
  }
  utl::info FLW 953 "Scratch routing session took [expr { [clock seconds] - $start }] s"

  # Copy the new wires, with any block via that this database lacks
  set eco_wires [dict create]
  set eco_vias [dict create]
  source $steps_file
  set vias [dict create]
  dict for {name boxes} $eco_vias {
    set via [$block findVia $name]
    if { $via == "NULL" } {
      set via [odb::dbVia_create $block $name]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      utl::info FLW 954 "Block via $name added"
    }
    dict set vias $name $via
  }
  foreach name $names {
    if { ![dict exists $eco_wires $name] } {
      utl::error FLW 955 "Scratch routing session gave no wire for $name"
    }
    eco_wire_build [$block findNet $name] [dict get $eco_wires $name] $vias
  }
  return $eco_violations
}
