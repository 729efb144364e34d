# Port timing of the flat block for the models

proc fail { reason } {
  puts "HANDOFF MEASURE FAIL: $reason"
  exit 1
}

# Each figure is taken with the derates, then again without them on lines
# that begin with "plain", for the model that leaves them out
proc prefix { way } {
  return [expr { $way eq "plain" ? "plain " : "" }]
}

proc way_name { way } {
  return [expr { $way eq "plain" ? "without derates" : "with derates" }]
}

foreach variable {NETLIST SPEF VIEW_SDC LIBS OUT} {
  if { ![info exists ::env($variable)] } {
    fail "$variable is not set"
  }
}

# Without LOAD, measure the inputs; with it, the outputs at that load.
# MARGINS asks for the checks of the inputs, MODEL_LIB for the drivers.
if { [info exists ::env(LOAD)] } {
  set load $::env(LOAD)
  if { ![string is double -strict $load] } {
    fail "LOAD is $load, not a number"
  }
} else {
  set load ""
}

# Delay of each input's driver into the model's pin, on a top that holds
# only the model
if { [info exists ::env(MODEL_LIB)] } {
  suppress_msg 1212
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MODEL_LIB)
  set channel [open $::env(NETLIST)]
  zlib push gunzip $channel
  set declarations {}
  set inputs {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> range high low name] } {
      lappend declarations "input $range$name;" $name
      if { $range eq "" } {
        lappend inputs $name
      } else {
        for { set bit $low } { $bit <= $high } { incr bit } {
          lappend inputs "$name\[$bit\]"
        }
      }
    } elseif { [regexp {^\s*wire\M} $line] } {
      break
    }
  }
  close $channel
  if { [llength $inputs] == 0 } {
    fail "no inputs declared in $::env(NETLIST)"
  }
  set top $::env(OUT).v
  set channel [open $top w]
  set names [dict values $declarations]
  puts $channel "module driver_top ([join $names {, }]);"
  foreach declaration [dict keys $declarations] {
    puts $channel "  $declaration"
  }
  puts $channel "  twinspot_sched u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design driver_top

  # Give each input its port's clock or arrival and driver
  set channel [open $::env(VIEW_SDC)]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set clock_ports {}
  foreach line [split $text "\n"] {
    if { [regexp {^create_clock (.*)\[get_ports \{([^\}]+)\}\]} $line -> options port] } {
      create_clock {*}$options [get_ports $port]
      lappend clock_ports $port
    }
  }
  set_propagated_clock [all_clocks]
  foreach line [split $text "\n"] {
    if { [regexp {^set_driving_cell (.*)\[get_ports \{([^\}]+)\}\]$} $line -> options port] } {
      set_driving_cell {*}$options [get_ports $port]
    }
  }
  foreach name $inputs {
    if { $name ni $clock_ports } {
      set_input_delay 0 [get_ports $name]
    }
  }

  # Derate the drivers as the top derates its own cells
  foreach line [split $text "\n"] {
    if { [regexp {^set_timing_derate\M} $line] } {
      eval $line
    }
  }

  # Take each driver's delay with the derates, then without them
  set output [open $::env(OUT).part w]
  foreach way {derated plain} {
    if { $way eq "plain" } {
      unset_timing_derate
    }
    report_worst_slack -max -digits 3
    foreach name $inputs {
      set vertex [lindex [[get_pins u_block/$name] vertices] 0]
      set values {}
      foreach side {max min} {
        foreach edge {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          if { $path eq "NULL" } {
            fail "no arrival at the model's pin $name"
          }
          lappend values [get_property $path arrival]
        }
      }
      puts $output "[prefix $way]pin $name [join $values { }]"
    }
  }
  close $output
  file delete $top
  file rename -force $::env(OUT).part $::env(OUT)
  puts "Driver delays of [llength $inputs] inputs written to $::env(OUT)"
  exit 0
}

# Read the flat block
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
puts "Reading $::env(NETLIST)"
if { [catch { read_verilog $::env(NETLIST) } message] } {
  fail "cannot read $::env(NETLIST): $message"
}
link_design twinspot_sched
puts "Reading $::env(SPEF)"
if { [catch { read_spef $::env(SPEF) } message] } {
  fail "cannot read $::env(SPEF): $message"
}

# Read the hand-off SDC as sign-off reads it, derates included, but without
# the loads, which are set below. The inputs keep their drivers, whose delay
# at the top scripts/handoff_model.py takes off the arcs. The checks of the
# inputs are timed with the constraints of write_timing_model in
# scripts/handoff_timing.tcl instead, so that they match its arcs.
set channel [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set margins [info exists ::env(MARGINS)]
set kept {}
foreach line [split $text "\n"] {
  if { [regexp {^set_load\M} $line] } {
    continue
  }
  if { $margins && ([regexp {^(create_generated_clock|set_input_delay|set_output_delay)\M} $line]
                    || [regexp {\m(clk_fe|clk_q)\M} $line]) } {
    continue
  }
  lappend kept $line
}
set measure_sdc $::env(OUT).sdc
set channel [open $measure_sdc w]
puts $channel [join $kept "\n"]
close $channel
if { [catch { read_sdc $measure_sdc } message] } {
  fail "cannot read $measure_sdc: $message"
}
file delete $measure_sdc
if { ![regexp -line {^set_timing_derate\M} $text] } {
  fail "$::env(VIEW_SDC) sets no derates"
}

set output [open $::env(OUT).part w]

# Setup and hold margin of each input at each clock pin, as
# write_timing_model finds them: from an arrival at 0 without a clock, the
# data delay less the clock's latency plus the check for setup, the reverse
# for hold, worst over the registers
if { $margins } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend inputs $port
    }
  }

  # Launch the inputs from OpenSTA's default arrival clock, as
  # write_timing_model does. An input delay without a clock starts no
  # checked path otherwise.
  sta::set_use_default_arrival_clock 1
  set_input_delay 0 $inputs
  foreach way {derated plain} {
    if { $way eq "plain" } {
      unset_timing_derate
    }
    report_worst_slack -max -digits 3
    set count 0
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set worst {}
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                            -group_path_count 100000 -endpoint_path_count 1] {
          set clock [get_property $path_end endpoint_clock]
          if { $clock eq "" } {
            continue
          }
          set pin [get_full_name [lindex [get_property $clock sources] 0]]
          set side [$path_end min_max]
          set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
          set latency [sta::time_sta_ui [$path_end target_clk_delay]]
          set check [sta::time_sta_ui [$path_end margin]]
          set margin [expr { $side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check }]
          if { ![dict exists $worst $pin $side] || $margin > [dict get $worst $pin $side] } {
            dict set worst $pin $side $margin
          }
        }
        dict for {pin sides} $worst {
          dict for {side margin} $sides {
            puts $output "[prefix $way]margin $name $pin $side $edge [format %.4f $margin]"
            incr count
          }
        }
      }
    }
    puts "Input margins measured, [way_name $way]: $count"
  }
  close $output
  file rename -force $::env(OUT).part $::env(OUT)
  puts "Measurements written to $::env(OUT)"
  exit 0
}

# Worst setup slack of each input, overall and by capture clock
if { $load eq "" } {
  foreach way {derated plain} {
    if { $way eq "plain" } {
      unset_timing_derate
    }
    report_worst_slack -max -digits 3
    set inputs 0
    foreach port [get_ports -filter "direction == input" *] {
      set name [get_full_name $port]
      set slack [get_property $port slack_max]
      if { $slack eq "" || abs($slack) > 1e20 } {
        continue
      }
      puts $output "[prefix $way]input $name all $slack"
      foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path_end endpoint_clock]
        if { $clock ne "" } {
          puts $output "[prefix $way]input $name [get_name $clock] [get_property $path_end slack]"
        }
      }
      incr inputs
    }
    puts "Inputs measured, [way_name $way]: $inputs"
  }
  close $output
  file rename -force $::env(OUT).part $::env(OUT)
  puts "Measurements written to $::env(OUT)"
  exit 0
}

# Load every output with the table's point
set_load -pin_load $load [all_outputs]
puts "Timing with $load fF on every output"

# Arrival and transition of each output, late and early
foreach way {derated plain} {
  if { $way eq "plain" } {
    unset_timing_derate
  }
  report_worst_slack -max -digits 3
  set count 0
  foreach port [get_ports -filter "direction == output" *] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set values {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        lappend values [expr { $path eq "NULL" ? "none" : [get_property $path arrival] }]
      }
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        set value [get_property $port slew_${side}_${edge}]
        lappend values [expr { [string is double -strict $value] ? $value : "none" }]
      }
    }
    puts $output "[prefix $way]output [get_full_name $port] $load [join $values { }]"
    incr count
  }
  puts "Outputs measured, [way_name $way]: $count"
}
close $output
file rename -force $::env(OUT).part $::env(OUT)
puts "Measurements written to $::env(OUT)"
