# Timing model against the flat routed design

set failures 0

proc result { ok item detail } {
  if { $ok } {
    puts "PASS  $item  $detail"
  } else {
    puts "FAIL  $item  $detail"
    incr ::failures
  }
}

proc finish { } {
  if { $::failures > 0 } {
    puts "LIBERTY CHECK FAIL: $::failures items"
    exit 1
  }
  puts "LIBERTY CHECK PASS"
  exit 0
}

proc fail { reason } {
  result 0 setup $reason
  finish
}

foreach variable {NETLIST SPEF VIEW_SDC MODEL_LIB EARLY_LIB LIBS TOLERANCE_PS WORK_DIR} {
  if { ![info exists ::env($variable)] } {
    fail "$variable is not set"
  }
}
foreach variable {NETLIST SPEF VIEW_SDC MODEL_LIB EARLY_LIB} {
  if { ![file readable $::env($variable)] } {
    fail "$::env($variable) is missing"
  }
}
set tolerance $::env(TOLERANCE_PS)

file mkdir $::env(WORK_DIR)
puts "Model $::env(MODEL_LIB), early arrivals $::env(EARLY_LIB), against the flat design with $::env(VIEW_SDC), tolerance $tolerance ps"

# Read the SDC as commands, one to a line
set channel [open $::env(VIEW_SDC)]
set commands {}
foreach line [split [string map [list "\\\n" " "] [read $channel]] "\n"] {
  if { ![regexp {^\s*(#|$)} $line] } {
    lappend commands $line
  }
}
close $channel
if { [lsearch -regexp $commands {^set_timing_derate\M}] < 0 } {
  fail "$::env(VIEW_SDC) sets no derates"
}

# Slack of every port, setup and hold, or INF where nothing is timed
proc port_slacks { } {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach {kind property} {setup slack_max hold slack_min} {
      set value [get_property $port $property]
      if { $value eq "" || abs($value) > 1e20 } {
        set value INF
      }
      dict set slacks $name $kind $value
    }
  }
  return $slacks
}

# Clock arrival at each reference pin of the budgets, late and early
proc reference_arrivals { commands } {
  set arrivals {}
  foreach command $commands {
    if { [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> name] \
           && ![dict exists $arrivals $name] } {
      set pin [get_pins $name]
      foreach side {max min} {
        dict set arrivals $name $side [get_property $pin arrival_${side}_rise]
      }
    }
  }
  return $arrivals
}

# Time the model's top alone when called for it
if { [info exists ::env(MODEL_TOP_SDC)] } {
  suppress_msg 1212
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(MODEL_LIB)
  read_liberty -min $::env(EARLY_LIB)
  read_verilog $::env(WORK_DIR)/model_top.v
  link_design model_top
  read_sdc $::env(MODEL_TOP_SDC)
  set channel [open $::env(MODEL_TOP_SLACKS) w]
  puts $channel [port_slacks]
  close $channel
  exit 0
}

# Time the flat design with the project derates, then without them
puts "Reading the flat design"
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if { [catch { read_verilog $::env(NETLIST) } message] } {
  fail "cannot read $::env(NETLIST): $message"
}
link_design twinspot_sched
if { [catch { read_spef $::env(SPEF) } message] } {
  fail "cannot read $::env(SPEF): $message"
}
if { [catch { read_sdc $::env(VIEW_SDC) } message] } {
  fail "cannot read $::env(VIEW_SDC): $message"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set flat [dict create derated [port_slacks]]
set arrivals [dict create derated [reference_arrivals $commands]]
unset_timing_derate
dict set flat plain [port_slacks]
dict set arrivals plain [reference_arrivals $commands]

# Find the inputs that drive nothing, which the specification leaves unread
set unread {}
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets -quiet [get_full_name $port]]
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0 } {
    lappend unread [get_full_name $port]
  }
}
puts "Unread inputs: [llength $unread]"
puts "Flat design timed at [llength [dict keys [dict get $flat plain]]] ports"

# Build a top that holds only the model, with the block's ports
set channel [open $::env(NETLIST)]
zlib push gunzip $channel
set declarations {}
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name] } {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif { [regexp {^\s*wire\M} $line] } {
    break
  }
}
close $channel
if { [llength $declarations] == 0 } {
  fail "no port declarations in $::env(NETLIST)"
}
set wrapper $::env(WORK_DIR)/model_top.v
set channel [open $wrapper w]
puts $channel "module model_top ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
foreach item $declarations {
  lassign $item direction range name
  puts $channel "  $direction $range $name;"
}
puts $channel "  twinspot_sched u_block ([join [lmap item $declarations { set name [lindex $item 2]; string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

# Port budgets on the top. The model is timed at its own pins, so each budget
# that started at a register's clock arrival in the block takes that arrival
# as a number. With derates the top derates its own cells, the drivers, and
# keeps the model's arcs as written, since they hold the block's derates.
proc top_constraints { commands arrivals derated } {
  set lines {}
  set divided {}
  set periods {}
  set uncertainties {}
  foreach command $commands {
    if { [regexp {^current_design} $command]
         || ([regexp {^set_timing_derate} $command] && !$derated) } {
      continue
    }
    if { [regexp {^create_clock -name (\S+) -period ([0-9.]+)} $command -> name period] } {
      dict set periods $name $period
    }
    if { [regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $command -> side value name] } {
      dict set uncertainties $name $side $value
    }
    if { [regexp {^create_generated_clock -name (\S+) .*-edges \{1 2 (\d+)\}} $command -> name last] } {
      # A divided clock has no pin in the model, whose arcs all start at the
      # clk_mc pin. It stands as a virtual clock of its own period, and its
      # inputs are captured at the clk_mc edge that ends that period.
      set cycles [expr { ($last - 1) / 2 }]
      dict set divided $name $cycles
      lappend lines "create_clock -name $name -period [expr { $cycles * [dict get $periods clk_mc] }]"
      continue
    }
    if { [regexp {^create_generated_clock} $command] } {
      error "generated clock not understood: $command"
    }
    if { [regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]} $command -> name] && [dict exists $divided $name] } {
      continue
    }
    if { [regexp {^set_(input|output)_delay ([-0-9.]+) .*-clock \[get_clocks \{(\S+)\}\] .*-(min|max)} $command -> kind value clock side] } {
      if { [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin] } {
        set arrival [dict get $arrivals $pin $side]
        set value [expr { $kind eq "input" ? $value + $arrival : $value - $arrival }]
        regsub {\-reference_pin \[get_pins \{[^\}]+\}\] } $command {} command
        regsub {^(set_(input|output)_delay) [-0-9.]+ } $command "\\1 [format %.4f $value] " command
      }
      lappend lines $command
      continue
    }
    if { [regexp {\[get_pins } $command] } {
      puts "Left out of the top: $command"
      continue
    }
    lappend lines $command
  }

  if { $derated } {
    foreach early_late {early late} {
      lappend lines "set_timing_derate -$early_late -cell_delay -cell_check 1.0 \[get_lib_cells */twinspot_sched\]"
    }
  }

  # Give each divided clock's paths to and from clk_mc the divided clock's
  # uncertainty and its whole period, as in the block, where they start and
  # end at divided clock edges only
  dict for {name cycles} $divided {
    foreach side {setup hold} {
      lappend lines "set_clock_uncertainty -$side [dict get $uncertainties $name $side]\
        -from \[get_clocks $name\] -to \[get_clocks clk_mc\]"
    }
    lappend lines "set_multicycle_path $cycles -setup -end -from \[get_clocks $name\] -to \[get_clocks clk_mc\]"
    lappend lines "set_multicycle_path [expr { $cycles - 1 }] -hold -end -from \[get_clocks $name\] -to \[get_clocks clk_mc\]"
    lappend lines "set_multicycle_path $cycles -setup -start -from \[get_clocks clk_mc\] -to \[get_clocks $name\]"
    lappend lines "set_multicycle_path [expr { $cycles - 1 }] -hold -start -from \[get_clocks clk_mc\] -to \[get_clocks $name\]"
  }
  return $lines
}

# Time the model's top in a session of its own for each way, since a second
# SDC read in one session adds to the first
set model {}
foreach way {derated plain} {
  set top_sdc $::env(WORK_DIR)/model_top_$way.sdc
  set channel [open $top_sdc w]
  puts $channel [join [top_constraints $commands [dict get $arrivals $way] \
    [expr { $way eq "derated" }]] "\n"]
  close $channel
  set slack_file $::env(WORK_DIR)/model_top_$way.slacks
  file delete $slack_file
  puts "Timing the model with $top_sdc"
  set ::env(MODEL_TOP_SDC) $top_sdc
  set ::env(MODEL_TOP_SLACKS) $slack_file
  if { [catch { exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr }] \
         || ![file readable $slack_file] } {
    fail "the model's top could not be timed with $top_sdc"
  }
  set channel [open $slack_file]
  dict set model $way [read $channel]
  close $channel
}
unset ::env(MODEL_TOP_SDC)

# Compare every port and check. Clock ports carry no budget, and unread
# inputs have no path, though the flat block gives their ports a slack.
set clock_ports {}
foreach command $commands {
  if { [regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $command -> port] } {
    lappend clock_ports $port
  }
}
puts "Clock ports left out: $clock_ports"

set report [open $::env(WORK_DIR)/comparison.txt w]
puts $report [format "%-8s %-26s %-6s %-6s %12s %12s %9s" way port side check flat model difference]
foreach way {derated plain} {
  set worst 0.0
  set worst_item none
  set compared 0
  set missing {}
  set extra {}
  set over {}
  set pessimistic {}
  dict for {port kinds} [dict get $flat $way] {
    if { $port in $clock_ports || $port in $unread } {
      continue
    }
    set direction [expr { [get_property [get_ports $port] direction] eq "input" ? "input" : "output" }]
    dict for {kind flat_slack} $kinds {
      set model_slack [dict get $model $way $port $kind]
      set item "$port $kind"
      if { $flat_slack eq "INF" && $model_slack eq "INF" } {
        continue
      }
      if { $model_slack eq "INF" } {
        lappend missing $item
        continue
      }
      if { $flat_slack eq "INF" } {
        lappend extra $item
        continue
      }
      set difference [expr { $model_slack - $flat_slack }]
      puts $report [format "%-8s %-26s %-6s %-6s %12.3f %12.3f %9.3f" $way $port $direction $kind \
        $flat_slack $model_slack $difference]
      incr compared
      if { abs($difference) > abs($worst) } {
        set worst $difference
        set worst_item "$item ($direction, flat [format %.3f $flat_slack] ps, model [format %.3f $model_slack] ps)"
      }
      if { $difference > $tolerance } {
        lappend over [list "$item [format %+.1f $difference]" $difference]
      } elseif { $difference < -$tolerance } {
        lappend pessimistic [list "$item [format %+.1f $difference]" $difference]
      }
    }
  }

  # List the largest differences first, and every optimistic check of the
  # judged way on a line of its own
  set over [lmap entry [lsort -real -decreasing -index 1 $over] { lindex $entry 0 }]
  if { $way eq "derated" } {
    foreach item $over {
      puts "OPTIMISTIC  $item"
    }
  }
  set pessimistic [lmap entry [lsort -real -increasing -index 1 $pessimistic] { lindex $entry 0 }]

  # Judge the derated timing, for which the models are written. Without
  # derates the models are pessimistic by the block's derates, which is
  # reported only.
  if { $way eq "derated" } {
    puts [format "INFO  with derates  %d checks judged, largest difference %+.2f ps at %s" \
      $compared $worst $worst_item]
    result [expr { $compared > 0 }] "compared" "$compared port checks judged with derates"
    result [expr { [llength $missing] == 0 }] "arcs" \
      "[llength $missing] port checks timed flat have no arc in the model [lrange $missing 0 5]"
    result [expr { [llength $extra] == 0 }] "extra arcs" \
      "[llength $extra] port checks of the model are not timed flat [lrange $extra 0 5]"
    result [expr { [llength $over] == 0 }] "slack" \
      "[llength $over] port checks optimistic by more than $tolerance ps with derates [lrange $over 0 5]"
    puts "INFO  [llength $pessimistic] port checks pessimistic by more than $tolerance ps with derates [lrange $pessimistic 0 5]"
  } else {
    puts [format "INFO  without derates  %d checks not judged, largest difference %+.2f ps at %s, %d optimistic and %d pessimistic by more than %s ps" \
      $compared $worst $worst_item [llength $over] [llength $pessimistic] $tolerance]
  }
}
close $report
puts "Comparison written to $::env(WORK_DIR)/comparison.txt"
finish
