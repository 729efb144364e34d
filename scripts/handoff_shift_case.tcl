# Shift mode case settings on pins

# OpenSTA disables the rising CLK to GCLK arc of an ICG cell whose SE is held
# at 1 by case analysis, so every register behind the gate loses its clock,
# while sign-off times them. The settings of test_mode and scan_en are
# therefore moved off the ports onto the loads that they select (the SE pins
# of the scan flops). The clock gates and the logic that only feeds their
# enables are left free. A free SE starts no path, because neither port has
# an input delay, and the gates pass their clocks as they do while shifting.
set shift_ports {test_mode scan_en}

proc is_clock_gate { instance } {
  return [string match ICGx*_ASAP7_75t_* [get_property $instance ref_name]]
}

proc output_nets { instance } {
  set nets {}
  foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend nets $net
    }
  }
  return $nets
}

# Walk the fanout of a net through buffers and inverters. A load that is no
# clock gate pin and feeds none is held at the value that it sees, and a
# logic gate that feeds a clock gate is left free with its whole fanout.
proc sort_loads { net value } {
  set reaches_gate 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set instance [get_cells -of_objects $pin]
    set library_cell [get_lib_cells -of_objects $instance]
    set inverter [get_property $library_cell is_inverter]
    if { $inverter || [get_property $library_cell is_buffer] } {
      set next [expr { $inverter && $value ne "x" ? 1 - $value : $value }]
      foreach out [output_nets $instance] {
        if { [sort_loads $out $next] } {
          set reaches_gate 1
        }
      }
    } elseif { [is_clock_gate $instance] } {
      lappend ::shift_gate_pins $pin
      set reaches_gate 1
    } elseif { [dict exists $::shift_registers [get_full_name $instance]] } {
      lappend ::shift_held_pins [list $pin $value]
    } else {
      set held [llength $::shift_held_pins]
      set feeds_gate 0
      foreach out [output_nets $instance] {
        if { [sort_loads $out x] } {
          set feeds_gate 1
        }
      }
      if { $feeds_gate } {
        lappend ::shift_gate_logic $pin
        set reaches_gate 1
      } else {
        set ::shift_held_pins [lrange $::shift_held_pins 0 [expr { $held - 1 }]]
        lappend ::shift_held_pins [list $pin $value]
      }
    }
  }
  return $reaches_gate
}

# List the port delays that have a reference pin, as {clock pin line}
proc referenced_delays { } {
  set temporary $::env(VIEW_OUT).case
  write_sdc -no_timestamp -digits 4 $temporary
  set channel [open $temporary]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $temporary
  set delays {}
  foreach line $lines {
    if { [regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin] } {
      lappend delays [list $clock $pin $line]
    }
  }
  return $delays
}

# Read the value that holds each port
set shift_values {}
foreach port $shift_ports {
  set value [sta::pin_case_logic_value [sta::find_pin $port]]
  if { $value ni {0 1} } {
    fail "$port is not held at 0 or 1 by $::env(MODE_SDC) (value $value)"
  }
  dict set shift_values $port $value
}

# Sort the loads of both ports
set shift_registers {}
foreach instance [all_registers -cells] {
  dict set shift_registers [get_full_name $instance] 1
}
set shift_gate_pins {}
set shift_gate_logic {}
set shift_held_pins {}
foreach port $shift_ports {
  set net [get_nets -quiet $port]
  if { $net eq "" } {
    fail "no net on port $port"
  }
  sort_loads $net [dict get $shift_values $port]
}
if { [llength [lsearch -all -index 1 $shift_held_pins x]] > 0 } {
  fail "a load behind the clock gate logic would need a case value"
}
set shift_gate_pins [lsort -unique $shift_gate_pins]
set shift_gate_logic [lsort -unique $shift_gate_logic]
puts "Shift case: [llength $shift_held_pins] pins held, [llength $shift_gate_pins] clock gate pins\
  and [llength $shift_gate_logic] gate logic inputs left free"
foreach pin $shift_gate_logic {
  puts "Shift case: gate logic input [get_full_name $pin] left free"
}

# Move the settings from the ports to the pins
unset_case_analysis [get_ports $shift_ports]
foreach value {0 1} {
  set pins [lmap entry $shift_held_pins {
    if { [lindex $entry 1] != $value } continue
    lindex $entry 0
  }]
  if { [llength $pins] > 0 } {
    set_case_analysis $value $pins
  }
}

# Check that every register clock pin sees both clock edges
set unclocked {}
foreach pin [all_registers -clock_pins] {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $arrival] || abs($arrival) >= 1e20 } {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] register clock pins get no clock, first [lindex $unclocked 0]"
}
puts "Shift case: every register clock pin is clocked"

# Anchor the port budgets again
# The budgets were anchored while the gates still stopped the clocks, so the
# mean clock arrival and the register nearest to it have both moved. Each
# port delay is set again with the register that at_mean_arrival picks now.
# The clock edge stays, so OpenSTA changes the reference pin in place.
set anchors {}
set moved 0
foreach delay [referenced_delays] {
  lassign $delay clock old line
  if { ![dict exists $anchors $clock] } {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if { $index < 0 } {
      fail "at_mean_arrival gives no reference pin for $clock"
    }
    dict set anchors $clock [get_full_name [lindex $words $index+1]]
    puts "Shift case: $clock budgets from $old to [dict get $anchors $clock]"
  }
  set new [dict get $anchors $clock]
  if { $new ne $old } {
    eval [string map [list " -add_delay" "" "\{$old\}" "\{$new\}"] $line]
    incr moved
  }
}
set stale [lmap delay [referenced_delays] {
  lassign $delay clock pin
  if { $pin eq [dict get $anchors $clock] } continue
  set pin
}]
if { [llength $stale] > 0 } {
  fail "[llength $stale] port delays keep an old reference pin, first [lindex $stale 0]"
}
puts "Shift case: $moved port delays anchored again"
