# Hand-off constraints against the sign-off slacks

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
    puts "SDC CHECK FAIL: $::failures items"
    exit 1
  }
  puts "SDC CHECK PASS"
  exit 0
}

foreach variable {NETLIST SPEF VIEW_SDC LIBS MODE SIGNOFF_CORNER SIGNOFF_REPORT} {
  if { ![info exists ::env($variable)] } {
    result 0 setup "$variable is not set"
    finish
  }
}
foreach variable {NETLIST SPEF VIEW_SDC SIGNOFF_REPORT} {
  if { ![file readable $::env($variable)] } {
    result 0 setup "$::env($variable) is missing"
    finish
  }
}
set mode $::env(MODE)
set corner $::env(SIGNOFF_CORNER)
set limit_ps 1.0

# Read the sign-off report
if { [catch { package require json } message] } {
  result 0 report "no Tcl JSON package to read $::env(SIGNOFF_REPORT): $message"
  finish
}
set channel [open $::env(SIGNOFF_REPORT)]
set text [read $channel]
close $channel
if { [catch { json::json2dict $text } report] } {
  result 0 report "cannot parse $::env(SIGNOFF_REPORT): $report"
  finish
}
puts "Sign-off figures from $::env(SIGNOFF_REPORT)"

# Worst slacks of the mode and corner, in ns
set signoff {}
foreach kind {setup hold} {
  set key ${kind}_slack_${mode}_${corner}_ns
  if { ![dict exists $report figures $key] || ![string is double -strict [dict get $report figures $key]] } {
    result 0 report "no figure $key in $::env(SIGNOFF_REPORT)"
    finish
  }
  dict set signoff $kind [expr { [dict get $report figures $key] * 1000.0 }]
}

# Path groups of the mode and corner
# Register and macro endpoints make up setup and hold, output ports make up
# output_setup and output_hold. Pulse width and minimum period are cell
# checks with no path group, so they are listed and not compared.
set groups {setup {register max} output_setup {output max} hold {register min} output_hold {output min}}
set cell_checks {pulse_width min_period}
if { ![dict exists $report checks slack items] } {
  result 0 report "no checks/slack/items in $::env(SIGNOFF_REPORT)"
  finish
}
set group_slacks {}
foreach item [dict get $report checks slack items] {
  if { ![dict exists $item name] || ![regexp {^([^/]+)/([^/]+)/([^/]+)$} [dict get $item name] -> group item_mode item_corner] } {
    continue
  }
  if { $item_mode ne $mode || $item_corner ne $corner } {
    continue
  }
  if { $group in $cell_checks } {
    puts "Not compared: [dict get $item name], a cell check with no path group"
    continue
  }
  if { ![dict exists $groups $group] } {
    result 0 "$group/$mode/$corner" "sign-off reports a group that this check does not time"
    continue
  }
  set item_text [expr { [dict exists $item text] ? [dict get $item text] : "" }]
  dict set group_slacks $group {}
  if { ![regexp {^\s*(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?) ns\M(?:[^,]*,\s*(.*))?} $item_text -> value where] } {
    result 0 "$group/$mode/$corner" "cannot read the slack of sign-off's item text '$item_text'"
    continue
  }
  dict set group_slacks $group [list [expr { $value * 1000.0 }] $where]
}
dict for {group side} $groups {
  if { ![dict exists $group_slacks $group] } {
    result 0 "$group/$mode/$corner" "no item $group/$mode/$corner in $::env(SIGNOFF_REPORT)"
  }
}
set group_slacks [dict filter $group_slacks value ?*]

# The constraints must stand alone: none of the helper's commands or
# variables may be left in them
set channel [open $::env(VIEW_SDC)]
set text [read $channel]
close $channel
set helpers [regexp -all -inline -line {^\s*source\M|\m(?:at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built)\M|::env} $text]
result [expr { [llength $helpers] == 0 }] "standalone" \
  "[llength $helpers] uses of the sign-off helpers [lsort -unique $helpers]"

# Time the routed netlist with its parasitics and the hand-off SDC
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
puts "Reading $::env(NETLIST)"
if { [catch { read_verilog $::env(NETLIST) } message] } {
  result 0 netlist "cannot read $::env(NETLIST): $message"
  finish
}
link_design twinspot_sched
puts "Reading $::env(SPEF)"
if { [catch { read_spef $::env(SPEF) } message] } {
  result 0 parasitics "cannot read $::env(SPEF): $message"
  finish
}
puts "Reading $::env(VIEW_SDC)"
if { [catch { read_sdc $::env(VIEW_SDC) } message] } {
  result 0 constraints "cannot read $::env(VIEW_SDC): $message"
  finish
}

# Compare the worst slacks with sign-off's
foreach {kind side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set difference [expr { $slack - [dict get $signoff $kind] }]
  result [expr { abs($difference) <= $limit_ps }] "worst_$kind/$mode/$corner" \
    [format "%.3f ps, sign-off %.3f ps, difference %+.3f ps (at most %.1f)" \
      $slack [dict get $signoff $kind] $difference $limit_ps]
}

# Find the worst slack of each group over every endpoint
# An endpoint with no check has an infinite slack and is left out.
set worst {}
set unreadable {}
foreach pin [sta::endpoints] {
  set kind [expr { [get_property $pin is_port] ? "output" : "register" }]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if { ![string is double -strict $slack] } {
      lappend unreadable "[get_full_name $pin] $side '$slack'"
      continue
    }
    if { abs($slack) >= 1e20 } {
      continue
    }
    if { ![dict exists $worst $kind $side] || $slack < [lindex [dict get $worst $kind $side] 0] } {
      dict set worst $kind $side [list $slack [get_full_name $pin]]
    }
  }
}
if { [llength $unreadable] > 0 } {
  result 0 "endpoints/$mode/$corner" "[llength $unreadable] endpoint slacks are no number, first [lindex $unreadable 0]"
}

# Compare each group with sign-off's
dict for {group side} $groups {
  if { ![dict exists $group_slacks $group] } {
    continue
  }
  lassign [dict get $group_slacks $group] expected where
  set item "$group/$mode/$corner"
  if { ![dict exists $worst {*}$side] } {
    result 0 $item "no timed endpoint in the group, sign-off [format %.3f $expected] ps at $where"
    continue
  }
  lassign [dict get $worst {*}$side] slack endpoint
  set difference [expr { $slack - $expected }]
  result [expr { abs($difference) <= $limit_ps }] $item \
    [format "%.3f ps at %s, sign-off %.3f ps (%s), difference %+.3f ps (at most %.1f)" \
      $slack $endpoint $expected $where $difference $limit_ps]
}

# Check that a clock reaches every register clock pin on both edges
# A clock gate whose enable is held by case analysis still passes the
# falling edge and the pin still lists the clock, so both arrivals are
# required.
set pins [all_registers -clock_pins]
set unclocked {}
foreach pin $pins {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $arrival] || abs($arrival) >= 1e20 } {
      lappend unclocked [get_full_name $pin]
      break
    }
  }
}
result [expr { [llength $pins] > 0 && [llength $unclocked] == 0 }] "clocked/$mode/$corner" \
  "[llength $unclocked] of [llength $pins] register clock pins get no clock[expr { [llength $unclocked] > 0 ? ", first [lindex $unclocked 0]" : "" }]"
finish
