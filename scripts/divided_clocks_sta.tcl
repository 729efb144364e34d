# Divided clocks in STA against simulation

set failures {}

proc fail_on { ok reason } {
  global failures
  if { !$ok } {
    lappend failures $reason
  }
  return $ok
}

# Read the figures measured in simulation
puts "Reading simulation figures from $::env(SIM_RESULT)"
set file [open $::env(SIM_RESULT)]
foreach line [split [read $file] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  set words [lassign $line clock]
  if { [llength $words] % 2 != 0 } {
    puts "STA COMPARISON FAIL: cannot parse simulation figures: $line"
    exit 1
  }
  dict for {key value} $words {
    dict set measured $clock $key $value
  }
}
close $file
foreach clock {clk_mc clk_fe clk_q} {
  if { ![info exists measured] || ![dict exists $measured $clock] } {
    puts "STA COMPARISON FAIL: no simulation figures for $clock"
    exit 1
  }
}

# Read the slow corner, as the flow does
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {L R SL} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
puts "Reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design twinspot_sched
puts "Reading $::env(SDC)"
read_sdc $::env(SDC)

report_clock_properties

# Keep the generated clocks as STA holds them
write_sdc -no_timestamp $::env(WORK_DIR)/clocks_written.sdc
set file [open $::env(WORK_DIR)/clocks_written.sdc]
set written [read $file]
close $file

# Convert clock times to ps
proc time_ps { seconds } {
  return [expr { [sta::time_sta_ui $seconds] * 1000.0 / [sta::time_sta_ui 1e-9] }]
}

set mc [get_clocks clk_mc]
set mc_period [time_ps [$mc period]]
set mc_rise [time_ps [$mc time rise]]
set mc_fall [time_ps [$mc time fall]]

set rows {}
proc row { clock figure simulated timed { tolerance 0.01 } } {
  global rows
  if { [string is double -strict $simulated] && [string is double -strict $timed] } {
    set ok [expr { abs($simulated - $timed) <= $tolerance }]
  } else {
    set ok [expr { $simulated eq $timed }]
  }
  foreach side {simulated timed} {
    if { [string is double -strict [set $side]] } {
      set $side [format %.2f [set $side]]
    }
  }
  lappend rows [list $clock $figure $simulated $timed [expr { $ok ? "match" : "MISMATCH" }]]
  fail_on $ok "$clock $figure is $simulated in simulation and $timed in STA"
}

# Master clock
row clk_mc "period (ps)" [dict get $measured clk_mc period_ps] $mc_period
row clk_mc "high time (ps)" [dict get $measured clk_mc high_ps] [expr { $mc_fall - $mc_rise }]

# Divided clocks
foreach {clock gate} {clk_fe u_clock_gen.u_fe_gate.u_icg clk_q u_clock_gen.u_q_gate.u_icg} {
  set figures [dict get $measured $clock]
  set generated [get_clocks -quiet $clock]
  if { ![fail_on [expr { [llength $generated] == 1 }] "no clock $clock in STA"] } {
    continue
  }
  fail_on [$generated is_generated] "$clock is not a generated clock"

  set period [time_ps [$generated period]]
  set rise [time_ps [$generated time rise]]
  set fall [time_ps [$generated time fall]]
  set offset [expr { fmod($rise - $mc_rise + $mc_period, $mc_period) }]
  row $clock "period (clk_mc cycles)" [dict get $figures period_cycles] [expr { $period / $mc_period }]
  row $clock "high time (ps)" [dict get $figures high_ps] [expr { $fall - $rise }]
  row $clock "rise after clk_mc rise (ps)" [dict get $figures rise_offset_ps] $offset

  # Edges of the master that the measured waveform implies
  set high [dict get $figures high_ps]
  set cycles [dict get $figures period_cycles]
  if { [string is integer -strict $cycles] && [string is double -strict $high] } {
    set high_edges [expr { round($high / ($mc_period / 2.0)) }]
    set implied [list 1 [expr { 1 + $high_edges }] [expr { 1 + 2 * $cycles }]]
  } else {
    set implied "none"
  }
  set edges "not found"
  set master "not found"
  foreach line [split $written "\n"] {
    if { [string match "create_generated_clock -name $clock *" $line] } {
      regexp -- {-source \[get_ports \{([^\}]*)\}\]} $line -> master
      regexp -- {-edges \{([^\}]*)\}} $line -> edges
    }
  }
  row $clock "edges of clk_mc" $implied $edges
  row $clock "master source" clk_mc $master

  # Where the clock is defined, and what drives its gate
  set sources {}
  foreach pin [$generated sources] {
    lappend sources [get_full_name $pin]
  }
  row $clock "defined at" $gate/GCLK [join $sources]
  set gate_clocks {}
  set gate_pin [get_pins -quiet $gate/CLK]
  if { [llength $gate_pin] == 1 } {
    foreach arriving [get_property $gate_pin clocks] {
      lappend gate_clocks [get_name $arriving]
    }
    puts "$gate: CLK on net [get_full_name [get_nets -of_objects $gate_pin]],\
      ENA on net [get_full_name [get_nets -of_objects [get_pins $gate/ENA]]]"
  }
  row $clock "clock at gate CLK" clk_mc [join $gate_clocks]
}

# Routed cut: its simulated edges against STA's arrivals on the routed
# parasitics, with 2 ps for the rounding of the SDF and the cell models
proc read_figures { file_name } {
  set figures {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    set words [lassign $line clock]
    if { [llength $words] % 2 != 0 } {
      puts "STA COMPARISON FAIL: cannot parse $file_name: $line"
      exit 1
    }
    dict for {key value} $words {
      dict set figures $clock $key $value
    }
  }
  close $file
  return $figures
}

if { [info exists ::env(ROUTED_STA)] } {
  foreach variable {GATE_RESULT ROUTED_STA} {
    if { ![file readable $::env($variable)] } {
      puts "STA COMPARISON FAIL: $::env($variable) not readable"
      exit 1
    }
  }
  puts "Reading routed simulation figures from $::env(GATE_RESULT)"
  set gate [read_figures $::env(GATE_RESULT)]
  puts "Reading routed STA figures from $::env(ROUTED_STA)"
  set routed [read_figures $::env(ROUTED_STA)]
  foreach clock {clk_fe clk_q} {
    foreach {figures source} [list $gate "routed simulation" $routed "routed STA"] {
      if { ![dict exists $figures $clock] } {
        puts "STA COMPARISON FAIL: no $source figures for $clock"
        exit 1
      }
    }
    set simulated [dict get $gate $clock]
    set timed [dict get $routed $clock]
    set high [dict get $simulated high_ps]
    set cycles [dict get $simulated period_cycles]
    if { [string is integer -strict $cycles] && [string is double -strict $high] } {
      set implied [list 1 [expr { 1 + round($high / ($mc_period / 2.0)) }] [expr { 1 + 2 * $cycles }]]
    } else {
      set implied "none"
    }
    row $clock "routed: period (clk_mc cycles)" $cycles [dict get $timed period_cycles]
    row $clock "routed: edges of clk_mc" $implied [dict get $timed edges]
    row $clock "routed: rise latency (ps)" [dict get $simulated rise_offset_ps] [dict get $timed rise_latency_ps] 2.0
    row $clock "routed: fall latency (ps)" [dict get $simulated fall_offset_ps] [dict get $timed fall_latency_ps] 2.0
    row $clock "routed: high time (ps)" $high [dict get $timed high_ps] 2.0
  }
}

# Table
puts ""
set widths {5 6 10 3}
foreach entry $rows {
  foreach column {0 1 2 3} {
    lset widths $column [expr { max([lindex $widths $column], [string length [lindex $entry $column]]) }]
  }
}
set layout [format "%%-%ds  %%-%ds  %%-%ds  %%-%ds  %%s" {*}$widths]
puts [format $layout clock figure simulation STA result]
foreach entry $rows {
  puts [format $layout {*}$entry]
}
puts ""
if { [llength $failures] == 0 } {
  puts "STA COMPARISON PASS"
} else {
  puts "STA COMPARISON FAIL: [lindex $failures 0]"
  exit 1
}
