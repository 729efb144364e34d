# Clock insertion delay and skew

set failures 0

proc result { ok item detail } {
  global failures
  if { $ok } {
    puts "PASS  $item  $detail"
  } else {
    puts "FAIL  $item  $detail"
    incr failures
  }
}

# Read the slow corner, as the flow does
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {L R SL} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
puts "Reading $::env(CTS_ODB)"
read_db $::env(CTS_ODB)

# Time the tree with the functional constraints, and with the routed
# parasitics when SPEF names them, else placement parasitics with clock
# wires on M5 as the flow estimates them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  puts "Reading $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Collect each clock's sinks: register clock pins and register file clocks
set register_file_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] \
  -filter "name == rclk || name == wclk"]
set targets {clk_mc {350 80} clk_fe {420 80} clk_q {420 80} hclk {{} 80}}
set report [open $::env(REPORT_DIR)/clock_tree.csv w]
puts $report "clock,sinks,min_ps,mean_ps,max_ps,skew_ps"
dict for {clock limits} $targets {
  lassign $limits insertion_limit skew_limit
  set latencies {}
  foreach pin [concat [all_registers -clock_pins -clock $clock] $register_file_pins] {
    if { [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      lappend latencies $arrival
      set sink_arrival($clock,[get_full_name $pin]) $arrival
    }
  }
  if { [llength $latencies] == 0 } {
    result 0 "$clock insertion" "no sinks found"
    continue
  }
  set latencies [lsort -real $latencies]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
  puts $report [format "%s,%d,%.1f,%.1f,%.1f,%.1f" $clock [llength $latencies] $low $mean $high \
    [expr { $high - $low }]]
  set detail [format "%d sinks, %.0f to %.0f ps, mean %.0f ps" [llength $latencies] $low $high $mean]
  if { $insertion_limit ne "" } {
    result [expr { $high <= $insertion_limit }] "$clock insertion" "$detail, limit $insertion_limit ps"
  } else {
    puts "INFO  $clock insertion  $detail"
  }
  result [expr { $high - $low <= $skew_limit }] "$clock skew" \
    [format "%.0f ps, limit %d ps" [expr { $high - $low }] $skew_limit]
}
close $report

# Clock gates capture their enables like registers, so their clock pins
# count as capturing sinks at the crossings
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
  foreach clock [get_property $pin clocks] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set sink_arrival([get_name $clock],[get_full_name $pin]) $arrival
    }
  }
}

# Check the skew between clk_mc and each divided clock on every crossing,
# taking up to ten launching registers for each capturing one. The skew is
# the difference of the two sinks' late arrivals, as for the insertion delay.
# The path's own clk_skew is not used, because it includes the setup
# uncertainty of the capturing clock.
foreach {launch capture} {clk_mc clk_fe clk_fe clk_mc clk_mc clk_q clk_q clk_mc} {
  set worst 0.0
  set count 0
  set unmatched 0
  set port_paths 0
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 1000000 -endpoint_path_count 10] {
    set capture_pin [get_full_name [[$path_end target_clk_path] pin]]

    # Skip port paths, such as scan_in to the first flop of a chain. The
    # path's pins include the clock ports of the tree, which do not count.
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
        puts "      no sink pair: [get_full_name [lindex [[$path_end path] pins] 0]] to $capture_pin"
      }
      incr unmatched
      continue
    }
    set skew [expr { abs($sink_arrival($capture,$capture_pin) - $sink_arrival($launch,$launch_pin)) }]
    set worst [expr { max($worst, $skew) }]
    incr count
  }
  result [expr { $count > 0 && $unmatched == 0 && $worst <= 80 }] "$launch to $capture skew" \
    [format "%.0f ps worst over %d paths, %d paths without both sinks, %d port paths left out, limit 80 ps" \
      $worst $count $unmatched $port_paths]
}

if { $failures > 0 } {
  puts "CLOCK REPORT FAIL: $failures items"
  exit 1
}
puts "CLOCK REPORT PASS"
