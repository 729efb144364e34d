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

# Read the sign-off figures of this mode and corner, in ns
set channel [open $::env(SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set signoff {}
foreach kind {setup hold} {
  set key ${kind}_slack_${mode}_${corner}_ns
  if { ![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $report -> value] || ![string is double $value] } {
    result 0 "report" "no figure $key in $::env(SIGNOFF_REPORT)"
    finish
  }
  dict set signoff $kind [expr { $value * 1000.0 }]
}
puts "Sign-off figures from $::env(SIGNOFF_REPORT)"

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
  result [expr { abs($difference) <= $limit_ps }] "$kind/$mode/$corner" \
    [format "%.3f ps, sign-off %.3f ps, difference %+.3f ps (at most %.1f)" \
      $slack [dict get $signoff $kind] $difference $limit_ps]
}
finish
