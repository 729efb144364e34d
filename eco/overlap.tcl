# Nets whose wiring lies over the new cells

# Return every routed signal net with a wire shape on M1, V1 or M2 that
# overlaps one of the cells. Such a wire can run into a new cell's pins or
# obstructions, and a held net cannot move out of the way.
proc eco_nets_over_cells { cells } {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set layers [dict create M1 1 V1 1 M2 1]
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" } {
      continue
    }
    set hit 0
    $paths begin $wire
    while { !$hit && [$paths getNextPath $path] } {
      while { !$hit && [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            continue
          }
          set layer [[$via getBottomLayer] getName]
          if { $layer ne "M1" && $layer ne "M2" } {
            continue
          }
          lassign [$shape getViaXY] x0 y0
          set x1 $x0
          set y1 $y0
        } else {
          if { ![dict exists $layers [[$shape getTechLayer] getName]] } {
            continue
          }
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        }
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      lappend found $net
    }
  }
  return $found
}
