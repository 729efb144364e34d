# Port buffers beside their pins
#
# buffer_ports gives every signal port a buffer before global placement,
# which then places it anywhere along the two-pin net, and flow/scan.tcl
# puts each scan_out buffer at its chain's last flop. On run f3_eco, 35 of
# 374 ports had their buffer more than 20 um from the pin, up to 275 um
# (scan_out[5]), so the block's own wire reached the pin from a BUFx2 or
# BUFx3: 156 ps of wire delay and a 476 ps transition at scan_out[5] with
# the 10 fF load of the port budgets. Sourced by flow/scan.tcl after global
# placement, before the placement repair, this moves each buffer that a
# signal port alone connects to beside its pin, inside the core. The repair
# then buffers the long wire between the logic and the port buffer, and
# detailed placement legalizes both.

source $::env(FLOW_DIR)/setup.tcl

proc place_port_buffers { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set moved 0
  set farthest 0
  set farthest_port ""
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 1 } {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if { ![regexp {^BUF} [[$buffer getMaster] getName]] || [$buffer isFixed] } {
      continue
    }
    set pin_box [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, $core_x0), $core_x1 - $width) }]
    set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2, $core_y0), $core_y1 - $height) }]
    lassign [$buffer getLocation] old_x old_y
    set distance [expr { abs($old_x - $x) + abs($old_y - $y) }]
    if { $distance > $farthest } {
      set farthest $distance
      set farthest_port [$bterm getName]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 940 [format "Moved %d port buffers beside their pins, farthest %.1f um (%s)" \
    $moved [um $farthest] $farthest_port]
}

place_port_buffers
