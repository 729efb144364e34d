# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/setup.tcl

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Read the routed parasitics of the final report. One set of extraction
# rules serves both corners, so the one file stands for both.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Report the starting point
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only swap data path cells for their SLVT twins, which have the same outline and pins,
# so that the routing stays as it is. A repair that moved or resized cells
# stopped the router at DRT-1231 on an untouched pin beside a changed cell.
set db [ord::get_db]
set swapped [dict create]
proc swap_to_slvt { inst } {
  global db swapped
  set master [$inst getMaster]
  if { [string match clkbuf* [$inst getName]] || [string match ICG* [$master getName]] } {
    return 0
  }
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem] } {
    return 0
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth]
       || [$twin getHeight] != [$master getHeight] } {
    return 0
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] [$master getName]
  return 1
}

# Speed up the drivers of pins over their slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_pins [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $text]
set drivers [dict create]
foreach {- pin} $slew_pins {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [[sta::sta_to_db_pin $driver] getInst] 1
  }
}
foreach inst [dict keys $drivers] {
  swap_to_slvt $inst
}
utl::info FLW 981 "[expr { [llength $slew_pins] / 2 }] slew violations, [dict size $drivers] drivers"

# Swap the cells of each failing path until setup clears the margin
set margin [expr { $::env(SETUP_SLACK_MARGIN) }]
for { set round 1 } { $round <= 8 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $margin]
  if { [llength $paths] == 0 } {
    break
  }
  set count 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm ne "" && $iterm != "NULL" } {
        incr count [swap_to_slvt [$iterm getInst]]
      }
    }
  }
  utl::info FLW 982 "Round $round: [llength $paths] endpoints under $margin ps, $count cells swapped"
  if { $count == 0 } {
    break
  }
}
utl::info FLW 983 "Swapped [dict size $swapped] cells to SLVT"

# Report the result on the same wires
puts "After the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators
if { [sta::time_sta_ui [sta::worst_slack_cmd "min"]] < 0 } {
  utl::error FLW 984 "The ECO leaves a hold miss"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
