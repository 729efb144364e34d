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

# Record every cell's master and place, to find the nets that change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the routed parasitics
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew first. The split clock gates' enable nets were built after the
# placement repair and drive up to a dozen gates each.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Mend only hold misses that the repair makes. The flow's hold margin would
# add buffers on hundreds of nets that sign-off passes, and each touched net
# must be routed again.
repair_timing -hold -hold_margin 2 -verbose
detailed_placement
check_placement -verbose

# Find every new, resized or moved cell
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { ![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] != $now } {
    lappend changed $inst
  }
}

# Bin the cells by 5 um, to find the neighbours of each changed one
set bin_size [dbu 5.0]
array set bins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  set box [$inst getBBox]
  lappend bins([expr { [$box xMin] / $bin_size }],[expr { [$box yMin] / $bin_size }]) $inst
}

# Take the wires off every net of a changed cell and of the cells within
# 1 um of it. The router finds no access point on an untouched pin whose
# neighbour has changed while that pin's own wires stay (DRT-1231).
set reach [dbu 1.0]
set touched [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $reach }]
  set y0 [expr { [$box yMin] - $reach }]
  set x1 [expr { [$box xMax] + $reach }]
  set y1 [expr { [$box yMax] + $reach }]
  for { set bx [expr { $x0 / $bin_size - 1 }] } { $bx <= $x1 / $bin_size } { incr bx } {
    for { set by [expr { $y0 / $bin_size - 1 }] } { $by <= $y1 / $bin_size } { incr by } {
      if { ![info exists bins($bx,$by)] } {
        continue
      }
      foreach other $bins($bx,$by) {
        set near [$other getBBox]
        if { [$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1 } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && ![$net isSpecial] } {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "ECO changed [llength $changed] cells and takes the wires off [dict size $touched] nets"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
