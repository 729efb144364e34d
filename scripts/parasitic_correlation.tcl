# Parasitic correlation: one side of the comparison
#
# Times a routed run at the slow corner on one kind of parasitics and writes
# what scripts/parasitic_correlation.py compares:
#   CORR_MODE=estimate   reads the global-route database and estimates
#                        parasitics from its guides with the platform's setRC,
#                        as the flow does at global route
#   CORR_MODE=extracted  reads the final database and an extracted SPEF
# Other variables: CORR_ODB (database), CORR_SPEF (extracted SPEF, or the
# estimate's SPEF to write), CORR_OUT (output folder), CORR_SDC (constraints),
# CORR_SLEW_PS (slew listing threshold), and optionally CORR_PAIRS and
# CORR_RC_SCALE, described where they are used.
# Files written in CORR_OUT, tab separated, times in ps:
#   <mode>.endpoints.tsv  endpoint, slack, start point, for slack under 200 ps
#   <mode>.worst.tsv      the 100 worst endpoints with the nets of their paths
#   <mode>.pick.tsv       pick-loop paths (issue_tag, issue_row), ten an endpoint
#   <mode>.slew.rpt       pins over CORR_SLEW_PS (256 ps, 120 ps on the estimate)
# Run with: openroad -no_init -no_splash -threads 2 -exit parasitic_correlation.tcl

set mode $::env(CORR_MODE)
set out $::env(CORR_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner: the platform's WC_NLDM_LIB_FILES for the three VT flavours,
# and the register file's only view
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
read_db $::env(CORR_ODB)

# Constraints as sign-off reads them: the tree is built, clocks propagated
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

if { $mode == "estimate" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # A trial calibration: CORR_RC_SCALE {layer c_scale r_scale ...} scales
  # setRC's values of those layers
  if { [info exists ::env(CORR_RC_SCALE)] } {
    set rules [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
    set scales [dict create]
    foreach {layer c r} $::env(CORR_RC_SCALE) {
      dict set scales $layer [list $c $r]
    }
    while { [gets $rules line] >= 0 } {
      if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line \
              -> layer r c] && [dict exists $scales $layer] } {
        lassign [dict get $scales $layer] c_scale r_scale
        set_layer_rc -layer $layer -resistance [expr { $r * $r_scale }] \
          -capacitance [expr { $c * $c_scale }]
        puts "Layer $layer scaled: C x $c_scale, R x $r_scale"
      }
    }
    close $rules
  }
  estimate_parasitics -global_routing -spef_file $::env(CORR_SPEF)
} else {
  read_spef $::env(CORR_SPEF)
}
report_wns
report_tns

# The Liberty files count time in ps, so STA's values are in ps
proc ps { time } {
  return [format %.2f $time]
}

proc pin_name { pin } {
  return [get_full_name $pin]
}

# Every endpoint under 200 ps of slack, with its worst path's start point
set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 200 -sort_by_slack]
set file [open $out/$mode.endpoints.tsv w]
puts $file "endpoint\tslack_ps\tstartpoint"
foreach end $ends {
  puts $file [join [list [pin_name [get_property $end endpoint]] [ps [get_property $end slack]] \
                      [pin_name [get_property $end startpoint]]] \t]
}
close $file

# The nets of the 100 worst paths
set file [open $out/$mode.worst.tsv w]
puts $file "endpoint\tslack_ps\tstartpoint\tnets"
foreach end [lrange $ends 0 99] {
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      set name [get_full_name $net]
      if { [lsearch -exact $nets $name] < 0 } {
        lappend nets $name
      }
    }
  }
  puts $file [join [list [pin_name [get_property $end endpoint]] [ps [get_property $end slack]] \
                      [pin_name [get_property $end startpoint]] [join $nets " "]] \t]
}
close $file

# Pick loop: paths to the issue_tag and issue_row registers, ten an endpoint
set pick_pins [get_pins -quiet {issue_tag*/D issue_row*/D}]
puts "Pick-loop endpoints: [llength $pick_pins]"
set file [open $out/$mode.pick.tsv w]
puts $file "endpoint\tslack_ps\tstartpoint"
foreach end [find_timing_paths -path_delay max -to $pick_pins -group_path_count 100000 \
               -endpoint_path_count 10 -unique_paths_to_endpoint -sort_by_slack] {
  puts $file [join [list [pin_name [get_property $end endpoint]] [ps [get_property $end slack]] \
                      [pin_name [get_property $end startpoint]]] \t]
}
close $file

# Slew over a limit tighter than Liberty's 320 ps, to list the pins near it
set_max_transition $::env(CORR_SLEW_PS) [current_design]
report_check_types -max_slew -violators -digits 4 > $out/$mode.slew.rpt

# Given the other side's pick-loop paths (CORR_PAIRS, a pick.tsv), time each
# start and end pair here, so that both sides give the same path's slack
if { [info exists ::env(CORR_PAIRS)] } {
  set pairs [open $::env(CORR_PAIRS)]
  gets $pairs
  set file [open $out/$mode.pairs.tsv w]
  puts $file "endpoint\tslack_ps\tstartpoint"
  set done {}
  while { [gets $pairs line] >= 0 } {
    lassign [split $line \t] endpoint slack startpoint
    if { [dict exists $done "$endpoint $startpoint"] } {
      continue
    }
    dict set done "$endpoint $startpoint" 1
    set end [lindex [find_timing_paths -path_delay max -from [get_pins $startpoint] \
                       -to [get_pins $endpoint] -group_path_count 1] 0]
    if { $end != "" } {
      puts $file [join [list $endpoint [ps [get_property $end slack]] $startpoint] \t]
    }
  }
  close $file
  close $pairs
}
