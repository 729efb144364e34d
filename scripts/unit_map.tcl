# Placed cells and their nets

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set scale [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(CELL_LIST) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

# Sort every instance into macro, tap, filler, clock tree or logic. A clock
# tree cell drives a clock net, or is a load of one whose output is open
# (the dummy loads that the tree builder adds).
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isFiller] } {
    set kind filler
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set kind tap
  } else {
    set kind logic
    set on_clock 0
    set driving 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        set driving 1
        if { [$net getSigType] eq "CLOCK" } {
          set kind clock
        }
      } elseif { $net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$iterm isOutputSignal] } {
        set on_clock 1
      }
    }
    if { $on_clock && !$driving } {
      set kind clock
    }
  }
  set cell_index([$inst getName]) $index
  set box [$inst getBBox]
  puts $out [format "cell %d %s %s %.3f %.3f %.3f %.3f" $index [$inst getName] $kind \
    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
  incr index
}
puts "unit_map: wrote $index instances"

# Write each signal net as its drivers, loads and ports. Clock, power and
# ground nets are left out, because they join cells of every unit.
set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set member $cell_index([[$iterm getInst] getName])
    if { [$iterm isOutputSignal] } {
      lappend drivers $member
    } else {
      lappend loads $member
    }
  }
  if { [llength $drivers] + [llength $loads] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { $drivers eq {} } {
    set drivers -
  }
  if { $loads eq {} } {
    set loads -
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if { $ports eq {} } {
    set ports -
  }
  puts $out "net [join $drivers ,] [join $loads ,] [join $ports ,]"
  incr nets
}
close $out
puts "unit_map: wrote $nets signal nets to $::env(CELL_LIST)"
