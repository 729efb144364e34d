# Clock generation cut of the routed design

set work $::env(WORK_DIR)
set fe_gate u_clock_gen.u_fe_gate.u_icg
set q_gate u_clock_gen.u_q_gate.u_icg

proc stop { reason } {
  puts "ROUTED CUT FAIL: $reason"
  exit 1
}

# Read the slow corner and the routed database
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {L R SL} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
puts "Reading $::env(ROUTED_ODB)"
if { [catch { read_db $::env(ROUTED_ODB) } message] } {
  stop "cannot read $::env(ROUTED_ODB): $message"
}
set block [ord::get_db_block]

# Apply a test case's edit of the database before timing
if { [info exists ::env(EDIT)] && $::env(EDIT) ne "" } {
  puts "Editing the database with $::env(EDIT)"
  source $::env(EDIT)
}

puts "Reading $::env(SPEF)"
if { [catch { read_spef $::env(SPEF) } message] } {
  stop "cannot read $::env(SPEF): $message"
}

# Time the clocks as propagated, without the on-chip variation derates, so
# that STA's arrivals are the delays that the SDF carries
set ::clock_tree_built 1
puts "Reading $::env(SDC)"
if { [catch { source $::env(SDC) } message] } {
  stop "cannot read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# Walk back from the root gates through every driver: combinational cells
# take all their inputs, flops and gates their data, enable and clock. Scan
# inputs end the walk, so the cut stops at the chains.
set cut {}
set cut_inputs {}
set ports {}
set pending {}
foreach gate [list $fe_gate $q_gate] {
  set inst [$block findInst $gate]
  if { $inst eq "NULL" } {
    stop "no instance $gate in the database"
  }
  dict set cut [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      lappend pending $iterm
    }
  }
}
while { [llength $pending] } {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      dict set ports [$bterm getName] [$net getName]
    }
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $cut [$inst getName]] } {
      continue
    }
    dict set cut [$inst getName] 1
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      if { [$input getMTerm] ne "NULL" && [[$input getMTerm] getName] eq "SI" } {
        if { [$input getNet] ne "NULL" } {
          dict set cut_inputs [[$input getNet] getName] 1
        }
        continue
      }
      lappend pending $input
    }
  }
}
# Keep a scan input driven when its chain neighbour lies in the cut
foreach net_name [dict keys $cut_inputs] {
  foreach driver [[$block findNet $net_name] getITerms] {
    if { [$driver isOutputSignal] && [dict exists $cut [[$driver getInst] getName]] } {
      dict unset cut_inputs $net_name
    }
  }
}
set masters {}
foreach name [dict keys $cut] {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
puts "Cut: [dict size $cut] cells ([join [lmap {master count} $masters { string cat $count " " $master }] {, }]),\
  ports [join [dict keys $ports] {, }], [dict size $cut_inputs] scan inputs tied low"
foreach port {clk_mc div_sync test_mode} {
  if { ![dict exists $ports $port] } {
    stop "port $port does not reach the root gates"
  }
}

# Escape a netlist name for Verilog
proc verilog_name { name } {
  if { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] } {
    return $name
  }
  return "\\$name "
}

# Write the cut as module clock_gen, with the port list of the RTL module,
# so that the RTL testbench drives it. Ports outside the cut stay open.
set nets {}
set text "// Clock generation cut of [file tail $::env(ROUTED_ODB)], written by scripts/divided_clocks_routed.tcl\n\n"
append text "module clock_gen (\n"
append text "  input clk_mc, input div_sync, input test_mode, input scan_en,\n"
append text "  input rst_mc_n, input rst_fe_n, input rst_q_n, input hclk, input hresetn,\n"
append text "  output clk_fe, output clk_q, output fe_edge, output q_edge,\n"
append text "  output mc_rst, output mc_req_rst, output fe_req_rst, output q_rst, output h_rst,\n"
append text "  output req_phase, output ring_phase\n);\n\n"
# Name the cells cell_N, since the simulator matches SDF instances more
# reliably without escaped names, and keep the map for the SDF
set body ""
set index 0
set cell_map {}
foreach name [lsort [dict keys $cut]] {
  set local cell_[incr index]
  lappend cell_map "$local $name"
  set inst [$block findInst $name]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [$net getName] 1
    lappend connections ".[[$iterm getMTerm] getName]([verilog_name [$net getName]])"
  }
  append body "  [[$inst getMaster] getName] $local ([join $connections {, }]);  // $name\n"
}
set module_ports {clk_mc div_sync test_mode scan_en rst_mc_n rst_fe_n rst_q_n hclk hresetn clk_fe clk_q
                  fe_edge q_edge mc_rst mc_req_rst fe_req_rst q_rst h_rst req_phase ring_phase}
foreach net [lsort [dict keys $nets]] {
  if { $net ni [dict values $ports] && $net ni $module_ports } {
    append text "  wire [verilog_name $net];\n"
  }
}
append text "\n"
dict for {port net} $ports {
  if { $net ne $port } {
    append text "  assign [verilog_name $net] = $port;\n"
  }
}
foreach net [lsort [dict keys $cut_inputs]] {
  append text "  assign [verilog_name $net] = 1'b0;\n"
}
foreach {port gate pin} [list clk_fe $fe_gate GCLK clk_q $q_gate GCLK fe_edge $fe_gate ENA q_edge $q_gate ENA] {
  set net [[[$block findInst $gate] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    stop "$gate/$pin is not connected"
  }
  if { ![dict exists $nets $port] } {
    append text "  assign $port = [verilog_name [$net getName]];\n"
  }
}
append text "\n"
append text $body
append text "\nendmodule\n"
set file [open $work/clock_gen_cut.v w]
puts -nonewline $file $text
close $file
set file [open $work/cut_cells.txt w]
puts $file [join $cell_map "\n"]
close $file
puts "Wrote $work/clock_gen_cut.v"

# Write the delays of the whole design, which the simulation cuts down
write_sdf -divider . -digits 4 -no_timestamp $work/routed.sdf
puts "Wrote $work/routed.sdf"

# Convert a clock's own times to ps. Arrivals are in ps already, the unit
# of the Liberty files.
proc time_ps { value } {
  return [expr { [sta::time_sta_ui $value] * 1000.0 / [sta::time_sta_ui 1e-9] }]
}

# Record STA's view of each divided clock: its edges of clk_mc and the
# arrival of both edges at the gate output, counted from the clk_mc port
write_sdc -no_timestamp $work/routed_clocks.sdc
set file [open $work/routed_clocks.sdc]
set written [read $file]
close $file
set figures [open $work/routed_sta.txt w]
foreach {clock gate} [list clk_fe $fe_gate clk_q $q_gate] {
  set edges none
  set master none
  foreach line [split $written "\n"] {
    if { [string match "create_generated_clock -name $clock *" $line] } {
      regexp -- {-edges \{([^\}]*)\}} $line -> edges
      regexp -- {-source \[get_ports \{([^\}]*)\}\]} $line -> master
    }
  }
  set generated [get_clocks -quiet $clock]
  if { [llength $generated] != 1 } {
    stop "no clock $clock in STA"
  }
  set output [get_pins $gate/GCLK]
  set rise [get_property $output arrival_max_rise]
  set fall [get_property $output arrival_max_fall]
  set gate_clock [get_property [get_pins $gate/CLK] arrival_max_rise]
  if { $rise eq "" || $fall eq "" || $gate_clock eq "" } {
    stop "no arrival at $gate"
  }
  set waveform_fall [time_ps [$generated time fall]]
  set period [time_ps [$generated period]]
  set mc_period [time_ps [[get_clocks clk_mc] period]]
  puts [format "%s at %s: edges {%s} of %s, rise %.1f ps, fall %.1f ps after its waveform edge, clk_mc at CLK %.1f ps" \
    $clock $gate $edges $master $rise [expr { $fall - $waveform_fall }] $gate_clock]
  puts $figures [format "%s edges {%s} master %s period_cycles %g rise_latency_ps %.1f fall_latency_ps %.1f high_ps %.1f" \
    $clock $edges $master [expr { $period / $mc_period }] $rise [expr { $fall - $waveform_fall }] [expr { $fall - $rise }]]
}
close $figures
puts "ROUTED CUT DONE"
