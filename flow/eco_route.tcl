# Routing of ECO nets

# Hold a net out of the router's reach. Its wire is detached and kept as it
# is, and a special wire with a copy of each segment, via and patch stands in
# for it. The router never rips up or rewrites a special net, but checks the
# new wires against its shapes. Shapes are given a wire shape type other than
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

    # Copy the patches. A patch's four offsets, which count from the point
    # before it, are read from the wire's data because the decoder's getRect
    # has no Tcl binding.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for { set op [$decoder next] } { $op != 12 } { set op [$decoder next] } {
      if { $op == 4 || $op == 5 } {
        lassign [$decoder getPoint] x y
      } elseif { $op == 8 } {
        set index [$decoder getJunctionId]
        lassign [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
                   [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]] x1 y1 x2 y2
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

# Route the given nets and nothing else. Every other signal net is held for
# the router's run, so its wires, vias and patches come back exactly.
# Extra arguments go to detailed_route.
proc eco_route_nets { names args } {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 940 "ECO net $name not found"
    }
    if { [$net isSpecial] } {
      utl::error FLW 941 "ECO net $name is a special net"
    }
    dict set routed [$net getName] $net
  }

  # Take the wires off the nets to route
  foreach net [dict values $routed] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Hold every other signal net
  set start [clock seconds]
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $routed [$net getName]] } {
      continue
    }
    lappend held $net [eco_hold_net $net]
  }
  utl::info FLW 942 "[expr { [llength $held] / 2 }] nets held, [dict size $routed] nets to route\
    ([expr { [clock seconds] - $start }] s)"

  # Route. The held nets come back even when the router stops.
  set failed [catch { detailed_route {*}$args } message options]

  # Give the held nets their wires back
  set start [clock seconds]
  foreach {net kept} $held {
    eco_release_net $net $kept
  }
  utl::info FLW 943 "[expr { [llength $held] / 2 }] held nets released ([expr { [clock seconds] - $start }] s)"
  if { $failed } {
    return -options $options $message
  }

  # Check that every routed net has a wire
  set missing {}
  foreach net [dict values $routed] {
    if { [$net getWire] == "NULL" } {
      lappend missing [$net getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 944 "[llength $missing] ECO nets have no wire after routing: [lrange $missing 0 9]"
  }
  return [drt::detailed_route_num_drvs]
}
