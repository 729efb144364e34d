# Clock crossing report

set sync_clocks {clk_mc clk_fe clk_q}
set crossings {clk_mc clk_fe clk_fe clk_mc clk_mc clk_q clk_q clk_mc}
set skew_limit 80

# Run each mode in an OpenSTA session of its own. The SDC helper keeps its
# reference-pin bookkeeping across modes, so it refuses a second mode in
# the same session.
if { ![info exists ::env(CROSSING_MODE)] } {
  set problems {}
  foreach variable {FUNC_SDC SHIFT_SDC REPORT_FILE} {
    if { ![info exists ::env($variable)] } {
      lappend problems "$variable is not set"
    }
  }
  if { ![info exists ::env(CTS_ODB)] && ![info exists ::env(ROUTED_ODB)] } {
    lappend problems "crossing skew needs CTS_ODB or ROUTED_ODB"
  }

  # Refuse a routed database without its extracted parasitics, so that the
  # report never falls back to placement estimates on a routed block
  if { [info exists ::env(ROUTED_ODB)] } {
    if { ![info exists ::env(SPEF)] || $::env(SPEF) eq "" } {
      lappend problems "ROUTED_ODB needs SPEF"
    } elseif { ![file readable $::env(SPEF)] } {
      lappend problems "$::env(SPEF) not readable"
    }
  }
  if { [llength $problems] == 0 } {
    close [open $::env(REPORT_FILE) w]
    foreach mode {func shift} {
      puts "Running $mode mode"
      set ::env(CROSSING_MODE) $mode
      if { [catch { exec [info nameofexecutable] -no_init -threads 4 -exit [info script] >@ stdout 2>@ stderr }] } {
        lappend problems "$mode mode"
      }
    }
    puts "Report written to $::env(REPORT_FILE)"
  }
  if { [llength $problems] > 0 } {
    puts "CROSSING REPORT FAIL: [join $problems {, }]"
    exit 1
  }
  puts "CROSSING REPORT PASS"
  exit 0
}

set mode $::env(CROSSING_MODE)
set sdc_file [file normalize $::env([string toupper $mode]_SDC)]
set report [open $::env(REPORT_FILE) a]
set failures 0

proc note { text } {
  puts $text
  puts $::report $text
}

proc result { ok item detail } {
  note [format "%s  %s  %s  %s" [expr { $ok ? "PASS" : "FAIL" }] $::mode $item $detail]
  if { !$ok } {
    incr ::failures
  }
}

proc finish { } {
  note "[string totitle $::mode] mode: [expr { $::failures ? "FAIL, $::failures items" : "PASS" }]\n"
  close $::report
  exit [expr { $::failures > 0 }]
}

# Read the slow corner and the design
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {L R SL} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
set database [expr { [info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : $::env(CTS_ODB) }]
note "[string totitle $mode] mode, $sdc_file on $database"
if { [catch { read_db $database } message] } {
  result 0 database "cannot read $database: $message"
  finish
}

# Record each exception with the file and line that made it
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay
                 set_clock_groups set_disable_timing} {
  rename ::$command {}
  proc ::$command args [string map [list COMMAND $command] {
    set frame [info frame -1]
    set place [expr { [dict exists $frame file] ? [list [dict get $frame file] [dict get $frame line]] : {unknown 0} }]
    lappend ::exceptions [list COMMAND {*}$place $args]
    uplevel 1 [linsert $args 0 ::sta::COMMAND]
  }]
}

# Source the mode rather than use read_sdc, which evaluates a command at a
# time and so loses the line of a command inside a loop. hclk has no common
# period with the other clocks, as expected.
suppress_message STA 1010
set ::clock_tree_built 1
if { [catch { source $sdc_file } message] } {
  result 0 constraints "cannot read $sdc_file: $message"
  finish
}
set mode_clocks [lmap clock [all_clocks] { get_name $clock }]
note "Clocks: $mode_clocks"

# Time the tree with propagated clocks, on the routed parasitics when SPEF
# names them, else on placement parasitics as the flow estimates them
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  note "Reading $::env(SPEF)"
  if { [catch { read_spef $::env(SPEF) } message] } {
    result 0 parasitics "cannot read $::env(SPEF): $message"
    finish
  }
  set parasitics "routed parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Read the comment block above a line, past the code of its paragraph
proc comment_above { file line } {
  if { [catch { open $file } channel] } {
    return ""
  }
  set lines [split [read $channel] "\n"]
  close $channel
  set comment {}
  for { set index [expr { $line - 2 }] } { $index >= 0 } { incr index -1 } {
    set text [string trim [lindex $lines $index]]
    if { $text eq "" || ([string index $text 0] ne "#" && [llength $comment] > 0) } {
      break
    }
    if { [string index $text 0] eq "#" } {
      set comment [linsert $comment 0 $text]
    }
  }
  return [join $comment "\n"]
}

proc object_names { objects } {
  return [lmap object $objects {
    expr { [sta::object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object] }
  }]
}

# Name the clocks of constraint objects: the clocks of a register or clock
# gate, otherwise those of the data at the pin or port
proc object_clocks { objects } {
  set clocks {}
  foreach object $objects {
    set type [sta::object_type $object]
    if { $type eq "Clock" } {
      lappend clocks [get_name $object]
      continue
    }
    if { $type eq "Port" } {
      set pin [[sta::top_instance] find_pin [get_name $object]]
      lappend clocks {*}[object_names [get_property $pin clock_domains]]
      continue
    }
    set instance [expr { $type eq "Pin" ? [$object instance] : $object }]
    set pins [get_pins -of_objects $instance]
    set own [concat {*}[lmap pin $pins { object_names [get_property $pin clocks] }]]
    if { [llength $own] == 0 } {
      set own [concat {*}[lmap pin [expr { $type eq "Pin" ? $object : $pins }] {
        object_names [get_property $pin clock_domains]
      }]]
    }
    lappend clocks {*}$own
  }
  return [lsort -unique $clocks]
}

proc sync_only { clocks } {
  return [lmap clock $clocks { expr { $clock in $::sync_clocks ? $clock : [continue] } }]
}

# Split exception arguments into from, through, to and clock groups
proc exception_ends { arguments } {
  set ends {from {} through {} to {} group {} given {}}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { [regexp {^-(?:rise_|fall_)?(from|through|to)$} $word -> key] } {
      dict lappend ends $key {*}[lindex $arguments [incr index]]
      dict lappend ends given $key
    } elseif { $word eq "-group" } {
      dict lappend ends group [lindex $arguments [incr index]]
    }
  }
  return $ends
}

# Read the RTL modules
set rtl_text ""
foreach file [lsort [glob -nocomplain [file dirname [info script]]/../rtl/*.sv]] {
  set channel [open $file]
  append rtl_text [read $channel] "\n"
  close $channel
}
set modules {}
foreach body [split [string map {endmodule \x01} $rtl_text] \x01] {
  if { [regexp {\mmodule\s+(\w+)} $body -> name] } {
    dict set modules $name $body
  }
}
if { [dict size $modules] == 0 } {
  result 0 RTL "no modules found next to [info script]"
  finish
}

# Check that an instance is a register of module.signal. Register names in
# the netlist keep the RTL instance path and signal, as in
# u_rank_engine.busy_count[2]$_DFF_P_.
proc holds_signal { instance module signal } {
  if { ![[[sta::sta_to_db_inst $instance] getMaster] isSequential] } {
    return 0
  }
  regsub {\$.*$} [get_full_name $instance] {} name
  set parts [lmap part [split $name .] { regsub -all {\[[^\]]*\]} $part {} }]
  if { [lindex $parts end] ne $signal } {
    return 0
  }
  if { [llength $parts] == 1 } {
    return [expr { $module eq "twinspot_sched" }]
  }
  set placement "\\m${module}\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*)?[lindex $parts end-1]\\s*\[\\\[(\]"
  return [regexp $placement $::rtl_text]
}

# Name the RTL signal of a register instance as path.signal, or return an
# empty string when the netlist name does not lead to a declared signal
proc rtl_signal { instance } {
  regsub {\$.*$} [get_full_name $instance] {} name
  set parts [lmap part [split $name .] { regsub -all {\[[^\]]*\]} $part {} }]
  set module twinspot_sched
  foreach part [lrange $parts 0 end-1] {
    if { [dict exists $::modules $module]
         && [regexp "\\mbegin\\s*:\\s*$part\\M" [dict get $::modules $module]] } {
      continue
    }
    set placement "\\m(\\w+)\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s*)?$part\\s*\[\\\[(\]"
    if { ![dict exists $::modules $module]
         || ![regexp $placement [dict get $::modules $module] -> module] } {
      return ""
    }
  }
  set signal [lindex $parts end]
  set declaration "\\m(logic|reg|wire|bit|input|output|\\w+_t)\\M\[^;\]*\\m${signal}\\M"
  if { ![dict exists $::modules $module] || ![regexp $declaration [dict get $::modules $module]] } {
    return ""
  }
  return [join $parts .]
}

# Name what holds the data of the paths under an exception: the RTL signal of
# each launching register, or the port. The paths are found in the check
# that the exception leaves timed, so a hold false path shows its setup paths.
proc check_data { item command arguments } {
  set ends [exception_ends $arguments]
  set options {}
  foreach key {from through to} {
    if { [llength [dict get $ends $key]] } {
      lappend options -$key [dict get $ends $key]
    }
  }
  if { $command eq "set_min_delay" || "-setup" in $arguments } {
    set delay min
  } else {
    set delay max
  }
  if { $command eq "set_false_path" && "-setup" ni $arguments && "-hold" ni $arguments } {
    lappend options -unconstrained
  }
  set holders {}
  set captures {}
  set unnamed {}
  set count 0
  foreach path_end [find_timing_paths {*}$options -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    incr count

    # Walk back from the endpoint to the first register output or port. The
    # path's pins run from the endpoint to the clock port of the launch.
    set start ""
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if { [$pin is_top_level_port] } {
        set start $pin
        break
      }
      if { [$pin is_driver] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isSequential] } {
        set start $pin
        break
      }
    }
    if { $start eq "" } {
      lappend unnamed [get_full_name [$path_end pin]]
    } elseif { [$start is_top_level_port] } {
      dict set holders "port [regsub {\[.*$} [get_full_name $start] {}]" 1
    } else {
      set signal [rtl_signal [$start instance]]
      if { $signal eq "" } {
        lappend unnamed [get_full_name $start]
      } else {
        dict set holders $signal 1
      }
    }
    set end [$path_end pin]
    if { ![$end is_top_level_port] } {
      set signal [rtl_signal [$end instance]]
      dict set captures [expr { $signal eq "" ? [get_full_name $end] : $signal }] 1
    }
  }
  set names [dict keys $holders]
  note "    Data held in [expr { [llength $names] ? [join $names {, }] : {nothing found} }]"
  if { [dict size $captures] } {
    set targets [dict keys $captures]
    note "    Captured in [join [lrange $targets 0 11] {, }][expr { [llength $targets] > 12 ? ", and [expr { [llength $targets] - 12 }] more" : "" }]"
  }
  result [expr { $count > 0 && [llength $unnamed] == 0 }] "$item data" \
    "$count paths from [llength $names] RTL signals or ports, [llength $unnamed] starts without an RTL signal [join [lrange $unnamed 0 2]]"
}

# Check a multicycle exception against the RTL signal that its comment names
proc check_multicycle { item comment arguments } {
  set declared {}
  foreach {match module signal} [regexp -all -inline {\m(\w+)\.(\w+)\M} $comment] {
    if { ![dict exists $::modules $module] } {
      continue
    }
    set declaration "\\m(logic|reg|wire|bit|input|output)\\M\[^;\]*\\m${signal}\\M"
    if { [regexp $declaration [dict get $::modules $module]] } {
      lappend declared $module $signal
    } else {
      result 0 "$item signal" "$module.$signal is not declared in the RTL"
      return
    }
  }
  if { [llength $declared] == 0 } {
    result 0 "$item signal" "the comment names no RTL signal as module.signal"
    return
  }
  set ends [exception_ends $arguments]
  set registers 0
  set others {}
  foreach object [concat [dict get $ends from] [dict get $ends through] [dict get $ends to]] {
    set type [sta::object_type $object]
    if { $type eq "Clock" } {
      continue
    }
    set held 0
    if { $type in {Pin Instance} } {
      set instance [expr { $type eq "Pin" ? [$object instance] : $object }]
      foreach {module signal} $declared {
        set held [expr { $held || [holds_signal $instance $module $signal] }]
      }
    }
    if { $held } {
      incr registers
    } else {
      lappend others [get_full_name $object]
    }
  }
  set signals [join [lmap {module signal} $declared { string cat $module.$signal }]]
  result [expr { $registers > 0 && [llength $others] == 0 }] "$item signal" \
    "$registers objects on registers of $signals, [llength $others] others [join [lrange $others 0 4]]"
}

# List every exception with its comment and check it
note "\nExceptions"
set multicycle_pairs {}
set multicycles 0
set applied {}
foreach exception $exceptions {
  lassign $exception command file line arguments
  set item "[file tail $file]:$line $command"
  dict set applied "$file:$line" 1
  set words [lmap word $arguments {
    expr { [llength $word] && [sta::is_object [lindex $word 0]] ? "{[join [object_names $word]]}" : $word }
  }]
  note "$item [join $words]"
  set comment [comment_above $file $line]
  note [expr { $comment eq "" ? "    (no comment)" : [regsub -all -line {^} $comment "    "] }]
  result [regexp {[a-z][^.]*\.(\s|$)} $comment] "$item reason" \
    [expr { $comment eq "" ? "no comment above it" : "comment sentence above it" }]

  set ends [exception_ends $arguments]
  set given [dict get $ends given]
  if { $command eq "set_disable_timing" } {
    note "    Arcs disabled, crossing paths are checked in STA below"
    continue
  }

  # Check that no two groups hold a synchronous clock each
  if { $command eq "set_clock_groups" } {
    set groups [lmap group [dict get $ends group] { object_clocks $group }]
    if { [llength $groups] == 1 } {
      lappend groups [lmap clock $mode_clocks { expr { $clock in [lindex $groups 0] ? [continue] : $clock } }]
    }
    set holding [lmap group $groups { expr { [llength [sync_only $group]] ? $group : [continue] } }]
    result [expr { [llength $holding] < 2 }] "$item clocks" \
      "groups [join [lmap group $groups { string cat "{" $group "}" }] { against }]"
    continue
  }

  # Find the pairs of synchronous clocks that the exception covers
  if { "from" in $given } {
    set launch [object_clocks [dict get $ends from]]
  } elseif { "through" in $given } {
    set launch [object_clocks [dict get $ends through]]
  } else {
    set launch $mode_clocks
  }
  set capture [expr { "to" in $given ? [object_clocks [dict get $ends to]] : $mode_clocks }]
  set pairs {}
  foreach from [sync_only $launch] {
    foreach to [sync_only $capture] {
      if { $from ne $to } {
        lappend pairs "$from>$to"
      }
    }
  }
  note "    From [expr { [llength $launch] ? $launch : {no clock} }] to [expr { [llength $capture] ? $capture : {no clock} }]"
  if { $command eq "set_multicycle_path" } {
    incr multicycles
    lappend multicycle_pairs {*}$pairs
    check_multicycle $item $comment $arguments
  } else {
    result [expr { [llength $pairs] == 0 }] "$item clocks" \
      [expr { [llength $pairs] ? "applies between [join $pairs {, }]" : "not between two of $sync_clocks" }]
    check_data $item $command $arguments
  }
}
note "$multicycles multicycle exceptions"

# Compare with the exception commands in the text of each file
set commands {}
foreach file [lsort -unique [concat [list $sdc_file] [lmap exception $exceptions { lindex $exception 1 }]]] {
  set channel [open $file]
  set number 0
  foreach text [split [read $channel] "\n"] {
    incr number
    if { [regexp {^\s*(set_(false_path|multicycle_path|max_delay|min_delay|clock_groups|disable_timing))\M} $text -> command] } {
      dict set commands "$file:$number" $command
    }
  }
  close $channel
}
set unapplied [lmap place [dict keys $commands] { expr { [dict exists $applied $place] ? [continue] : $place } }]
foreach place $unapplied {
  note "    Not applied in this mode: [file tail $place] [dict get $commands $place]"
}
result [expr { [dict size $commands] == 0 || [dict size $applied] > 0 }] "text scan" \
  "[dict size $commands] exception commands in the text, [llength $unapplied] not applied in this mode"

# Check every crossing endpoint's worst path in report_checks for a library
# check at the clock edges. The periods divide each other, so a setup check
# spans the shorter period and a hold check none.
note "\nCrossing checks"
set present [sync_only $mode_clocks]
if { [llength $present] < 2 } {
  note "$mode mode defines only $present of $sync_clocks, so it has no crossing among them"
}
set crossing_pairs [lmap {launch capture} $crossings { list $launch $capture }]
foreach {launch capture} [concat $crossings clk_fe clk_q clk_q clk_fe] {
  if { $launch ni $mode_clocks || $capture ni $mode_clocks } {
    continue
  }
  set launch_period [expr { round([get_property [get_clocks $launch] period]) }]
  set capture_period [expr { round([get_property [get_clocks $capture] period]) }]
  foreach {delay check expected} [list max setup [expr { min($launch_period, $capture_period) }] min hold 0] {
    sta::redirect_string_begin
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -format full
    set text [sta::redirect_string_end]
    set paths [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end]
    set odd {}
    set moved {}
    set left_out 0
    foreach path $paths {

      # Leave out port paths, which the port budgets bound, and paths from
      # lockup latches, which carry only shift data into the next chain's SI
      if { [regexp {^\s*(scan_lockup_\S+|\S+ \(input port)} $path]
           || [regexp -line {^Endpoint: \S+ \(output port} $path] } {
        incr left_out
        continue
      }
      set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)} $path]
      lassign $edges - launch_time launch_clock - capture_time capture_clock
      regexp -line {^Endpoint: (\S+)} $path -> endpoint
      if { [llength $edges] != 6 || $launch_clock ne $launch || $capture_clock ne $capture
           || ![regexp "library $check time" $path] || [regexp {m(ax|in)_delay} $path] } {
        lappend odd $endpoint
      } elseif { abs($capture_time - $launch_time - $expected) > 0.01 } {
        lappend moved $endpoint
      }
    }
    set paths_judged [expr { [llength $paths] - $left_out }]
    if { [llength $paths] == 0 && [list $launch $capture] ni $crossing_pairs } {
      note "INFO  $mode  $launch to $capture $check  no paths"
      continue
    }
    set covered [expr { "$launch>$capture" in $multicycle_pairs }]
    set faults [concat $odd [expr { $covered ? {} : $moved }]]
    if { $paths_judged == 0 && [list $launch $capture] ni $crossing_pairs } {
      note "INFO  $mode  $launch to $capture $check  only $left_out scan or port paths"
      continue
    }
    result [expr { $paths_judged > 0 && [llength $faults] == 0 }] "$launch to $capture $check" \
      [format "%d worst paths, %d scan or port paths left out, %d not a library %s check, %d not at %d ps%s (periods %d and %d ps) %s" \
        $paths_judged $left_out [llength $odd] $check [llength $moved] $expected \
        [expr { $covered ? " under a multicycle exception" : "" }] $launch_period $capture_period \
        [join [lrange $faults 0 2]]]
  }
}

if { "clk_fe" ni $mode_clocks || "clk_q" ni $mode_clocks } {
  note "\nNo crossing skew in $mode mode, which has no divided clocks"
  finish
}

# Collect the late arrival at each sink: register clock pins and register
# file clocks
note "\nCrossing skew at the sinks, propagated clocks, $parasitics"
set register_file_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] \
  -filter "name == rclk || name == wclk"]
foreach clock $sync_clocks {
  foreach pin [concat [all_registers -clock_pins -clock $clock] $register_file_pins] {
    if { [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set sink_arrival($clock,[get_full_name $pin]) $arrival
    }
  }
}

# Clock gates capture their enables like registers, so their clock pins
# count as capturing sinks
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  foreach clock [get_property $pin clocks] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set sink_arrival([get_name $clock],[get_full_name $pin]) $arrival
    }
  }
}

# Take up to ten launching registers for each capturing one. The skew is the
# difference of the two sinks' late arrivals, as in the clock report.
note [format "%-8s %-8s %6s %8s  %s" launch capture paths skew_ps "worst pair"]
foreach {launch capture} $crossings {
  set worst 0.0
  set worst_pair none
  set count 0
  set unmatched 0
  set port_paths 0
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 1000000 -endpoint_path_count 10] {
    set capture_pin [get_full_name [[$path_end target_clk_path] pin]]

    # Skip port paths. The path's pins include the clock ports of the tree,
    # which do not count.
    set port_path 0
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if { $name ni {clk_mc hclk} && [get_ports -quiet [string map {[ \[ ] \]} $name]] ne "" } {
        set port_path 1
      }
    }
    if { $port_path } {
      incr port_paths
      continue
    }
    set launch_pin ""
    foreach pin [[$path_end path] pins] {
      if { [info exists sink_arrival($launch,[get_full_name $pin])] } {
        set launch_pin [get_full_name $pin]
        break
      }
    }
    if { $launch_pin eq "" || ![info exists sink_arrival($capture,$capture_pin)] } {
      if { $unmatched < 3 } {
        note "      no sink pair: [get_full_name [lindex [[$path_end path] pins] 0]] to $capture_pin"
      }
      incr unmatched
      continue
    }
    set skew [expr { abs($sink_arrival($capture,$capture_pin) - $sink_arrival($launch,$launch_pin)) }]
    if { $skew >= $worst } {
      set worst $skew
      set worst_pair "$launch_pin to $capture_pin"
    }
    incr count
  }
  note [format "%-8s %-8s %6d %8.1f  %s" $launch $capture $count $worst $worst_pair]
  result [expr { $count > 0 && $unmatched == 0 && $worst <= $skew_limit }] "$launch to $capture skew" \
    [format "%.0f ps worst over %d paths, %d paths without both sinks, %d port paths left out, limit %d ps" \
      $worst $count $unmatched $port_paths $skew_limit]
}

finish
