# Placement checks

source $::env(FLOW_DIR)/setup.tcl

# Read the constraints again and stop on any that match nothing
with_output_to_variable sdc_messages { read_sdc $::env(FUNC_SDC) }
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_messages]
foreach line $unmatched {
  utl::warn FLW 960 "Constraint matches nothing: $line"
}
if { [llength $unmatched] > 0 } {
  utl::error FLW 961 "[llength $unmatched] constraints match nothing in $::env(FUNC_SDC)"
}

# Stop on any endpoint, register or port that the constraints leave open.
# Two kinds of item are let through: an endpoint that set_max_delay bounds,
# which check_setup lists when an asynchronous reset port feeds it directly,
# and an input without delay, such as scan_in, whose fanout case analysis stops.
proc is_bounded_endpoint { name } {
  set endpoint [get_pins -quiet $name]
  if { $endpoint == "" } {
    set endpoint [get_ports $name]
  }
  foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
    if { [$path_end slack] < 1e20 } {
      return 1
    }
  }
  return 0
}

proc is_stopped_input { name } {
  set paths [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained]
  return [expr { [llength $paths] == 0 }]
}

# Hold scan_en at 0 for the check, as sign-off reads the functional SDC, and
# free it again for the rest of the flow
if { [info exists ::env(FLOW_SCAN_EN_FREE)] } {
  set_case_analysis 0 [get_ports scan_en]
}
with_output_to_variable setup_messages { check_setup -verbose }
set open_items 0
set section ""
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> section] } {
    continue
  }
  set name [string trim $line]
  if { $name == "" } {
    continue
  }
  if { [string match "*unconstrained endpoint*" $section] && [is_bounded_endpoint $name] } {
    continue
  }
  if { [string match "*missing set_input_delay*" $section] && [is_stopped_input $name] } {
    continue
  }
  utl::warn FLW 962 "$section $name"
  incr open_items
}
if { [info exists ::env(FLOW_SCAN_EN_FREE)] } {
  unset_case_analysis [get_ports scan_en]
}
if { $open_items > 0 } {
  utl::error FLW 963 "check_setup found $open_items open items"
}

# Stop on a grid that does not reach every placed cell from the block pins
set_top_layer_rc
foreach net {VDD VSS} {
  check_power_grid -net $net
}
