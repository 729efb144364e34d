# Hand-off abstract and netlist

proc fail { reason } {
  puts "HANDOFF ABSTRACT FAIL: $reason"
  exit 1
}

foreach variable {DESIGN_ODB LEF_OUT NETLIST_OUT VARIANT} {
  if { ![info exists ::env($variable)] } {
    fail "$variable is not set"
  }
}

puts "Reading $::env(DESIGN_ODB)"
if { [catch { read_db $::env(DESIGN_ODB) } message] } {
  fail "cannot read $::env(DESIGN_ODB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

proc rect { x0 y0 x1 y1 } {
  return "        RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Write the tool's abstract, whose pins are kept as written
set raw $::env(LEF_OUT).raw
write_abstract_lef $raw
set channel [open $raw]
set lines [split [read $channel] "\n"]
close $channel
file delete $raw
set obs_at [lsearch -exact $lines "  OBS"]
if { $obs_at < 0 } {
  fail "write_abstract_lef wrote no OBS section"
}
set head [lrange $lines 0 [expr { $obs_at - 1 }]]

# Add the M8 straps to the supply pins. pdngen makes pins of the M9 straps
# only, and a top that reaches the grid on M8 needs them as well.
foreach name {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
        lappend shapes [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if { [llength $shapes] == 0 } {
    fail "$name has no M8 straps"
  }
  set end_at [lsearch -exact $head "  END $name"]
  if { $end_at < 2 || [lindex $head [expr { $end_at - 1 }]] ne "    END" } {
    fail "no PORT of pin $name in the abstract"
  }
  set head [linsert $head [expr { $end_at - 1 }] "      LAYER M8 ;" {*}$shapes]
  puts "$name: [llength $shapes] M8 straps added to its M9 pins"
}

# Collect the signal pin shapes by layer
set windows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend windows [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Cover every signal layer with one obstruction, cut back around each pin by
# the layer's spacing so that the top can reach the pin from the edge
proc band { low high cuts } {
  set pieces {}
  set start $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut from to
    if { $from > $start } {
      lappend pieces [list $start $from]
    }
    set start [expr { max($start, $to) }]
  }
  if { $start < $high } {
    lappend pieces [list $start $high]
  }
  return $pieces
}

set obstruction {"  OBS"}
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $name ;"
  if { ![dict exists $windows $name] } {
    lappend obstruction [rect $x0 $y0 $x1 $y1]
    continue
  }
  set space [[$tech findLayer $name] getSpacing]
  set depth 0
  foreach shape [dict get $windows $name] {
    lassign $shape left bottom right top
    set depth [expr { max($depth, $right - $left, $top - $bottom) }]
  }
  set depth [expr { $depth + $space }]
  set cuts {west {} east {} south {} north {}}
  foreach shape [dict get $windows $name] {
    lassign $shape left bottom right top
    if { $left <= $x0 } {
      dict lappend cuts west [list [expr { $bottom - $space }] [expr { $top + $space }]]
    } elseif { $right >= $x1 } {
      dict lappend cuts east [list [expr { $bottom - $space }] [expr { $top + $space }]]
    } elseif { $bottom <= $y0 } {
      dict lappend cuts south [list [expr { $left - $space }] [expr { $right + $space }]]
    } elseif { $top >= $y1 } {
      dict lappend cuts north [list [expr { $left - $space }] [expr { $right + $space }]]
    } else {
      fail "pin shape on $name at [um $left] [um $bottom] is not on the die edge"
    }
  }
  lappend obstruction [rect [expr { $x0 + $depth }] [expr { $y0 + $depth }] \
    [expr { $x1 - $depth }] [expr { $y1 - $depth }]]
  foreach piece [band $x0 $x1 [dict get $cuts south]] {
    lappend obstruction [rect [lindex $piece 0] $y0 [lindex $piece 1] [expr { $y0 + $depth }]]
  }
  foreach piece [band $x0 $x1 [dict get $cuts north]] {
    lappend obstruction [rect [lindex $piece 0] [expr { $y1 - $depth }] [lindex $piece 1] $y1]
  }
  foreach piece [band [expr { $y0 + $depth }] [expr { $y1 - $depth }] [dict get $cuts west]] {
    lappend obstruction [rect $x0 [lindex $piece 0] [expr { $x0 + $depth }] [lindex $piece 1]]
  }
  foreach piece [band [expr { $y0 + $depth }] [expr { $y1 - $depth }] [dict get $cuts east]] {
    lappend obstruction [rect [expr { $x1 - $depth }] [lindex $piece 0] $x1 [lindex $piece 1]]
  }
  puts "$name: [llength [dict get $windows $name]] pins cut out of the obstruction, [um $depth] um deep"
}
lappend obstruction "  END" "END twinspot_sched" "END LIBRARY" ""

# Write the abstract with a header naming its generator
set channel [open $::env(LEF_OUT) w]
puts $channel "# Twinspot-SCHED abstract, generated by scripts/handoff_abstract.tcl (make handoff)"
puts $channel "# from write_abstract_lef on run $::env(VARIANT)"
puts -nonewline $channel [join [concat $head $obstruction] "\n"]
close $channel
puts "Abstract written to $::env(LEF_OUT)"

# Write the netlist without the physical-only cells (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT).raw
set channel [open $::env(NETLIST_OUT).raw]
set body [read $channel]
close $channel
file delete $::env(NETLIST_OUT).raw
set channel [open $::env(NETLIST_OUT) w]
puts $channel "// Twinspot-SCHED routed netlist, generated by scripts/handoff_abstract.tcl (make handoff)"
puts $channel "// with write_verilog on run $::env(VARIANT), without tap, filler and decap cells"
puts -nonewline $channel $body
close $channel
puts "Netlist written to $::env(NETLIST_OUT) ([llength $physical] physical-only masters left out)"
