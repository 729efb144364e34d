# Pick loop timing at global route

# Read the slow corner
# These are the platform's WC_NLDM_LIB_FILES for the three VT flavours, and
# the register file's only view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Load the routed guides and the flow's constraints
puts "== reading $::env(TIMING_ODB)"
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Estimate wires as the flow does after its repair
# A database before global route has no guides, so set TIMING_WIRES to
# placement for it.
set wires global_routing
if { [info exists ::env(TIMING_WIRES)] } {
  set wires $::env(TIMING_WIRES)
}
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(LAYER_RC)
estimate_parasitics -$wires

set report [open $::env(REPORT_FILE) w]
puts $report "Run $::env(RUN_NAME), [file tail $::env(TIMING_ODB)], slow corner, $wires estimate"

# Summarize setup
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $report [format "Worst setup slack  %.1f ps" $worst]
puts $report [format "Setup TNS          %.1f ps" $total]

# Count the placed cells
set block [ord::get_db_block]
set cells 0
set area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    incr physical
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] }]
}
set dbu [$block getDbUnitsPerMicron]
puts $report [format "Logic cells        %d (%d taps and fillers apart)" $cells $physical]
puts $report [format "Logic cell area    %.1f um2" [expr { $area / $dbu / $dbu }]]

# List the worst pick-loop paths
# These are the paths into the issue_tag and issue_row registers, ten for
# each endpoint at most, as in the correlation of run f1.
set pick_pins [get_pins {issue_tag*/D issue_row*/D}]
puts $report "Pick-loop endpoints [llength $pick_pins]"
set paths [find_timing_paths -path_delay max -to $pick_pins -group_path_count 20 \
             -endpoint_path_count 10 -unique_paths_to_endpoint -sort_by_slack]
puts $report [format "%-8s  %-36s  %s" "Slack" "Start point" "Endpoint"]
foreach path $paths {
  puts $report [format "%6.1f    %-36s  %s" [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
}

# Time the start points of run f1's worst pick-loop paths
puts $report "Worst pick-loop path from each start point of run f1"
foreach start {init_complete mc_ready rank_act_met rank_read_met rank_write_met *urgent_set*} {
  set flops [get_cells -quiet "${start}*\$*"]
  if { $flops == {} } {
    error "no flops named $start"
  }
  set path [lindex [find_timing_paths -path_delay max -from $flops -to $pick_pins \
                      -group_path_count 1 -sort_by_slack] 0]
  if { $path == "" } {
    puts $report [format "  %-16s %3d flops, no path" $start [llength $flops]]
  } else {
    puts $report [format "  %-16s %3d flops, %6.1f ps to %s" $start [llength $flops] \
                    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Count the loads of the rank flags
puts $report "Rank flag flops and their loads"
set flag_pins {}
foreach pin [get_pins -quiet {rank_*_met*/QN rank_*_met*/Q}] {
  lappend flag_pins [get_full_name $pin]
}
if { $flag_pins == {} } {
  error "no rank flag flops found"
}
foreach pin [lsort -dictionary $flag_pins] {
  set net [get_nets -of_objects [get_pins $pin]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts $report [format "  %-28s %3d loads" $pin $loads]
}
close $report

# Print the worst pick-loop path in full
report_checks -path_delay max -to $pick_pins -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $::env(REPORT_FILE).path
puts "== wrote $::env(REPORT_FILE)"
