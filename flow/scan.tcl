# Scan insertion

source $::env(FLOW_DIR)/setup.tcl

# Swap every DFFHQN for its SDFH twin of the same drive and Vt. scan_replace
# fails on ASAP7, so the swap is done in odb. SI takes the D net until the
# chains are stitched, which keeps the pin driven without a tie cell per flop.
# SE stays open until the scan_en tree is built after global placement.
proc swap_scan_flops { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if { $scan_master == "NULL" } {
      utl::error FLW 910 "No scan twin for $master_name"
    }

    # Record the connections, then rebuild the flop under its own name
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SI] connect $data
    if { $output != "NULL" } {
      [$flop findITerm QN] connect $output
    }
    incr swapped
  }
  utl::info FLW 911 "Swapped $swapped flops for scan flops"
}

# Find the test enables of the leaf clock gates. Synthesis ties them low,
# while the root gates of clk_fe and clk_q keep test_mode.
proc clock_gate_test_enables { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    if { $tie_net == "NULL" } {
      continue
    }
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver != "" && [string match TIELO* [[$driver getMaster] getName]] } {
      lappend pins $test_pin
    }
  }
  return $pins
}

# Halve a group of sinks along its longer side until every part is small
proc split_sinks { sinks max_count max_span } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $max_count && $width + $height <= $max_span } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $max_count $max_span] \
                 [split_sinks [lrange $sorted $half end] $max_count $max_span]]
}

# Drive scan_en to every scan flop and leaf clock gate through a buffer tree
# built by location. On one net its 11,000 loads stalled the resizer's
# Steiner trees for over 20 minutes in the first repair of global placement.
# A leaf buffer takes at most 24 loads within 30 um, an upper one 16 buffers.
proc build_scan_enable_tree { } {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend sinks [list [$inst findITerm SE] $x $y]
    }
  }
  foreach pin [clock_gate_test_enables] {
    lassign [[$pin getInst] getLocation] x y
    set tie_net [$pin getNet]
    $pin disconnect
    lappend sinks [list $pin $x $y]

    # Remove the tie cell that drove the pin alone
    if { [llength [$tie_net getITerms]] == 1 } {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set load_count [llength $sinks]

  set level 0
  set max_count 24
  set max_span [dbu 30]
  set buffer_count 0
  while { [llength $sinks] > 16 } {
    set next {}
    set index 0
    foreach group [split_sinks $sinks $max_count $max_span] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      set name "scan_en_tree_${level}_$index"
      set buffer [new_cell BUFx4_ASAP7_75t_L $name [list $x $y]]
      set net [new_net "${name}_out"]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        set pin [lindex $sink 0]
        if { [$pin getNet] != "NULL" } {
          $pin disconnect
        }
        $pin connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffer_count
    }
    set sinks $next
    set max_count 16
    set max_span [dbu 100000]
    incr level
  }

  set root [port_net scan_en]
  if { $root == "NULL" } {
    set root [new_net scan_en]
    [$block findBTerm scan_en] connect $root
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $root
  }
  utl::info FLW 912 "scan_en drives $load_count loads through $buffer_count buffers in $level levels"
}

# Clock tree of a scan flop: the port or root clock gate that its clock net
# leads back to, through buffers and leaf clock gates
proc clock_tree { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    if { [$net getName] in {clk_fe clk_q} } {
      return [$net getName]
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 913 "No clock tree found for [$inst getName]"
}

proc is_sync_first_stage { inst } {
  return [regexp {\.stage(\\\[\d+\\\])?(\$|$)} [$inst getName]]
}

# Order flops along a serpentine of horizontal bands, west to east in even
# bands and east to west in odd ones. lsort is stable, so the second sort
# keeps the order along each band.
proc serpentine { flops band_height } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { $y / $band_height }]
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set result {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Move a synchronizer's first stage away from the end of a segment, so that
# it never drives a port or a lockup latch. Its place goes to the nearest
# earlier flop of the segment.
proc keep_first_stage_inside { chain first last } {
  for { set position $last } { $position >= $first } { incr position -1 } {
    if { ![is_sync_first_stage [lindex $chain $position]] } {
      break
    }
  }
  if { $position < $first } {
    utl::error FLW 914 "Segment of synchronizer first stages only, at [[lindex $chain $last] getName]"
  }
  if { $position != $last } {
    set moved [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    set chain [linsert $chain $last $moved]
  }
  return $chain
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell { master_name name location } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 915 "Cell $master_name not found"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch the chains by location. Chains 0 to 6 take every flop of the clk_mc,
# clk_fe and clk_q trees and chain 7 the hclk flops. Each set is ordered tree
# by tree, so a chain changes tree at most at the set's two tree boundaries,
# and every change gets a lockup latch on the launching tree.
proc stitch_scan_chains { chain_file } {
  set block [ord::get_db_block]
  set band_height [dbu 4.32]

  # Sort the scan flops by tree
  set trees {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict lappend trees [clock_tree $inst] $inst
    }
  }
  foreach tree [dict keys $trees] {
    if { $tree ni {clk_q clk_fe clk_mc hclk} } {
      utl::error FLW 916 "Scan flops on unexpected clock tree $tree"
    }
  }

  # Order each set along the serpentine, tree by tree
  set fast_order {}
  foreach tree {clk_q clk_fe clk_mc} {
    if { [dict exists $trees $tree] } {
      lappend fast_order {*}[serpentine [dict get $trees $tree] $band_height]
    }
  }
  set slow_order [serpentine [dict get $trees hclk] $band_height]

  # Cut the clk_mc set into seven balanced chains
  set chains {}
  set total [llength $fast_order]
  set start 0
  for { set index 0 } { $index < 7 } { incr index } {
    set end [expr { ($index + 1) * $total / 7 }]
    lappend chains [lrange $fast_order $start [expr { $end - 1 }]]
    set start $end
  }
  lappend chains $slow_order

  # Keep first stages off the end of each chain and of each tree segment
  set ordered_chains {}
  foreach chain $chains {
    set first 0
    for { set position 1 } { $position <= [llength $chain] } { incr position } {
      if { $position == [llength $chain] ||
           [clock_tree [lindex $chain $position]] != [clock_tree [lindex $chain $first]] } {
        set chain [keep_first_stage_inside $chain $first [expr { $position - 1 }]]
        set first $position
      }
    }
    lappend ordered_chains $chain
  }

  set out [open $chain_file w]
  puts $out "# Scan chains written by flow/scan.tcl after global placement"
  puts $out "# chain position kind instance tree"
  set lockups 0

  lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
    [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1

  foreach chain $ordered_chains index {0 1 2 3 4 5 6 7} {
    set in_net [port_net "scan_in\[$index\]"]
    if { $in_net == "NULL" } {
      set in_net [new_net "scan_in\[$index\]"]
      [$block findBTerm "scan_in\[$index\]"] connect $in_net
    }

    # Buffer scan_in inside the core next to its pin, as the flow does for
    # the other inputs before the chains exist
    set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set buffer_x [expr { min(max([$pin_box xMin], $core_x0), $core_x1 - [dbu 2]) }]
    set buffer_y [expr { min(max([$pin_box yMin], $core_y0), $core_y1 - [dbu 2]) }]
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_in_buffer_$index" [list $buffer_x $buffer_y]]
    [$buffer findITerm A] connect $in_net
    set previous_net [new_net "scan_in_buffer_${index}_out"]
    [$buffer findITerm Y] connect $previous_net
    set previous_tree ""
    set position 0
    set segment_lockups 0
    set lines {}

    foreach inst $chain {
      set tree [clock_tree $inst]

      # Insert a lockup latch at a change of tree, clocked by the launching
      # tree's root, so that the data waits half a shift cycle
      if { $previous_tree != "" && $tree != $previous_tree } {
        set name "scan_lockup_${index}_${segment_lockups}"
        set latch [new_cell DLLx1_ASAP7_75t_L $name [$previous_inst getLocation]]
        [$latch findITerm CLK] connect [$block findNet $previous_tree]
        [$latch findITerm D] connect $previous_net
        set previous_net [new_net "${name}_q"]
        [$latch findITerm Q] connect $previous_net
        lappend lines "$index $position lockup $name $previous_tree"
        incr segment_lockups
        incr lockups
      }

      # Take SI off the D net and onto the chain
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      lappend lines "$index $position flop [$inst getName] $tree"

      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if { $previous_net == "NULL" } {
        set previous_net [new_net "scan_chain_${index}_${position}"]
        $output connect $previous_net
      }
      set previous_tree $tree
      set previous_inst $inst
      incr position
    }

    # Replace the tie cell on scan_out with a buffer from the chain end
    set out_net [port_net "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer_$index" [$previous_inst getLocation]]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net

    puts $out "chain $index scan_in\[$index\] scan_out\[$index\] flops $position lockups $segment_lockups"
    foreach line $lines {
      puts $out $line
    }
    utl::info FLW 917 "Chain $index: $position flops, $segment_lockups lockup latches"
  }
  close $out
  utl::info FLW 918 "Stitched [llength $ordered_chains] chains with $lockups lockup latches into $chain_file"
}

# Stitch once the flops have places, when the flow sources this file after
# global placement. floorplan.tcl sources it before placement for the swap.
set scan_placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set scan_placed [$inst isPlaced]
    break
  }
}
if { $scan_placed } {
  build_scan_enable_tree
  stitch_scan_chains $::env(RESULTS_DIR)/scan_chains.txt
  source $::env(FLOW_DIR)/port_buffers.tcl
}
