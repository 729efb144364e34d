# Floorplan and scan check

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

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Read one setting from the flow configuration
proc flow_setting { name } {
  set config [open $::env(FLOW_CONFIG)]
  set text [read $config]
  close $config
  if { ![regexp -line "^export\\s+$name\\s*=\\s*(.*)$" $text -> value] } {
    result 0 settings "$name is not set in $::env(FLOW_CONFIG)"
    return ""
  }
  return [string trim $value]
}

# Sum cell, tap and macro area over the core
proc utilization { block } {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set core [$block getCoreArea]
  return [expr { $area / ([$core dx] * double([$core dy])) }]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follow a net back through buffers to the net of its logic driver
proc source_net { net } {
  for { set depth 0 } { $depth < 20 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Collect the ports in the fan-in cone of a net, through buffers and gates
proc input_ports { net } {
  set ports {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 && [llength $seen] < 64 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend ports [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [[[$driver getInst] getMaster] isSequential] } {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $ports
}

set min_routing [flow_setting MIN_ROUTING_LAYER]
set max_routing [flow_setting MAX_ROUTING_LAYER]
set target_utilization [flow_setting FLOORPLAN_UTILIZATION]
set target_aspect [flow_setting FLOORPLAN_ASPECT]
set keepout [flow_setting MACRO_ROWS_HALO_X]
set macro_keepout [flow_setting MACRO_KEEPOUT_UM]

# Check the starting utilization on the floorplan database
puts "Reading $::env(FLOORPLAN_ODB)"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set start_utilization [utilization [[$floorplan_db getChip] getBlock]]
result [expr { abs($start_utilization - $target_utilization) <= 0.01 }] utilization \
  [format "%.1f%% at the floorplan, target %.0f%%" [expr { 100 * $start_utilization }] \
    [expr { 100 * $target_utilization }]]

# Check the placed design
puts "Reading $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "INFO  utilization  %.1f%% after placement" [expr { 100 * [utilization $block] }]]

# Check the outline
set aspect [expr { double([$die dx]) / [$die dy] }]
result [expr { abs($aspect - $target_aspect) <= 0.02 }] outline \
  [format "%.2f x %.2f um, %.3f:1 with the long edge south" [um [$die dx]] [um [$die dy]] $aspect]

# Sort the register files into queue and rank RAMs
set queue_rams {}
set rank_rams {}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set read_clock [[$inst findITerm rclk] getNet]
  set write_clock [[$inst findITerm wclk] getNet]
  if { $read_clock != $write_clock } {
    regexp {queue\D*(\d+)} [$inst getName] -> group
    lappend queue_rams [list $group $inst]
  } else {
    lappend rank_rams $inst
  }
}
set queue_rams [lsort -integer -index 0 $queue_rams]
result [expr { [llength $queue_rams] == 8 && [llength $rank_rams] == 2 }] macros \
  "[llength $queue_rams] queue RAMs and [llength $rank_rams] rank RAMs"

# Check the queue RAM row: upright, flush with the north edge, one in each
# bank-group slice from west to east, pins on the west edge
set slice_width [expr { [$core dx] / 8.0 }]
set slice 0
foreach entry $queue_rams {
  lassign $entry group inst
  set box [$inst getBBox]
  set slice_low [expr { [$core xMin] + $slice * $slice_width }]
  set slice_high [expr { $slice_low + $slice_width }]
  set in_slice [expr { [$box xMin] >= $slice_low && [$box xMax] <= $slice_high }]
  set at_north [expr { [um [expr { [$core yMax] - [$box yMax] }]] < 0.1 }]
  result [expr { [$inst getOrient] == "R0" && $in_slice && $at_north && $group == $slice }] \
    "queue RAM $group" [format "%s at %.2f %.2f, slice %.1f-%.1f um" [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um $slice_low] [um $slice_high]]
  incr slice
}

# Check the rank RAMs: mirrored so that their pins face east, flush with the
# west edge, around mid-height
foreach inst $rank_rams {
  set box [$inst getBBox]
  set at_west [expr { [um [expr { [$box xMin] - [$core xMin] }]] < 0.1 }]
  set mid [expr { abs([um [expr { ([$box yMin] + [$box yMax]) / 2 - [$core yCenter] }]]) < 35 }]
  result [expr { [$inst getOrient] == "MY" && $at_west && $mid }] "rank RAM [$inst getName]" \
    [format "%s at %.2f %.2f" [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Check the keep-outs: no cell within the row halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    set margin [expr { round($keepout * [$block getDbUnitsPerMicron]) - 1 }]
    if { [$box xMax] > [$halo xMin] - $margin && [$box xMin] < [$halo xMax] + $margin &&
         [$box yMax] > [$halo yMin] - $margin && [$box yMin] < [$halo yMax] + $margin } {
      incr intruders
      if { $intruders <= 10 } {
        puts "      [$inst getName] lies within $keepout um of [$macro getName]"
      }
    }
  }
}
result [expr { $intruders == 0 }] keep-outs "$intruders cells within $keepout um of a macro"

# Check pin sides by port prefix
set sides {
  top    {req_ rst_fe_n}
  bottom {dfi_ clk_mc div_sync rst_mc_n}
  right  {iss_}
  left   {ring_ ahb_ hclk hresetn rst_q_n scan_ test_mode}
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set box [$bterm getBBox]
  set edge ""
  if { [$box yMax] >= [$die yMax] } { set edge top }
  if { [$box yMin] <= [$die yMin] } { set edge bottom }
  if { [$box xMax] >= [$die xMax] } { set edge right }
  if { [$box xMin] <= [$die xMin] } { set edge left }
  set expected ""
  dict for {side prefixes} $sides {
    foreach prefix $prefixes {
      if { [string match "${prefix}*" [$bterm getName]] } {
        set expected $side
      }
    }
  }
  if { $edge != $expected } {
    incr misplaced
    puts "      [$bterm getName] on edge '$edge', expected '$expected'"
  }
}
result [expr { $misplaced == 0 && $signal_pins > 0 }] "pin sides" \
  "$misplaced of $signal_pins signal and clock pins off their edge"

# Check that the clock enters at the middle of the south edge
set clock_box [[$block findBTerm clk_mc] getBBox]
set clock_offset [um [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 - [$die xCenter] }]]
result [expr { abs($clock_offset) < 1.0 && [$clock_box yMin] <= [$die yMin] }] "clock entry" \
  [format "clk_mc %.2f um from the middle of the south edge" $clock_offset]

# Check that no pin stands in front of a macro that is flush with its edge
set blocked 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set reach [expr { round(2 * $macro_keepout * [$block getDbUnitsPerMicron]) }]
    set center_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set center_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set span_x [expr { $center_x > [$mbox xMin] - $reach / 2 && $center_x < [$mbox xMax] + $reach / 2 }]
    set span_y [expr { $center_y > [$mbox yMin] - $reach / 2 && $center_y < [$mbox yMax] + $reach / 2 }]
    if { ($span_x && [$die yMax] - [$mbox yMax] < $reach && [$box yMax] >= [$die yMax])
         || ($span_y && [$mbox xMin] - [$die xMin] < $reach && [$box xMin] <= [$die xMin])
         || ($span_y && [$die xMax] - [$mbox xMax] < $reach && [$box xMax] >= [$die xMax]) } {
      incr blocked
      puts "      [$bterm getName] in front of [$macro getName]"
    }
  }
}
result [expr { $blocked == 0 }] "pins at macros" "$blocked pins in front of a macro"

# Check scan: every flop a scan flop, its enable from scan_en, SI driven
set plain 0
set scan_flops {}
set loose_enable 0
set loose_input 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] } {
    incr plain
  }
  if { ![string match SDF* $master] } {
    continue
  }
  lappend scan_flops $inst
  if { "scan_en" ni [input_ports [[$inst findITerm SE] getNet]] } {
    incr loose_enable
  }
  if { [[$inst findITerm SI] getNet] == "NULL" } {
    incr loose_input
  }
}
result [expr { $plain == 0 && [llength $scan_flops] > 0 }] "scan flops" \
  "[llength $scan_flops] scan flops, $plain plain flops"
result [expr { $loose_enable == 0 && $loose_input == 0 }] "scan enable" \
  "$loose_enable scan flops without scan_en, $loose_input with SI open"

# Name the clock tree of a register: its clock port, or the root gate that
# test_mode opens, traced back through buffers and leaf gates
proc clock_tree { inst } {
  global tree_of_net
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![info exists tree_of_net($clock_net)] } {
    set tree_of_net($clock_net) [trace_clock_tree $clock_net]
  }
  return $tree_of_net($clock_net)
}

proc trace_clock_tree { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if { [string match ICG* $master] } {
      if { "test_mode" in [input_ports [[$gate findITerm SE] getNet]] } {
        return [[[$gate findITerm GCLK] getNet] getName]
      }
      set net [[$gate findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

proc is_sync_first_stage { inst } {
  return [regexp {\.stage(\\\[\d+\\\])?(\$|$)} [$inst getName]]
}

# List the chain loads of a net through buffers and inverters: scan inputs,
# latch inputs and scan_out ports, each with the inverters on its way
proc chain_loads { net inversions } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      lappend loads [list flop $inst $inversions]
    } elseif { [string match DLL* $master] && $pin == "D" } {
      lappend loads [list latch $inst $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $inversions]
    } elseif { [string match INV* $master] } {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
    }
  }
  return $loads
}

# Trace each chain from its scan_in port to a port, one load at a time
set chain_count 8
set chains {}
set chain_faults 0
set on_chain {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  set inversions 0
  set end "open"
  while { $net != "NULL" && [llength $elements] < 20000 } {
    set loads [chain_loads $net 0]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] chain loads after [llength $elements] elements"
      break
    }
    lassign [lindex $loads 0] kind load path_inversions
    incr inversions $path_inversions
    if { $kind == "port" } {
      set end $load
      break
    }
    lappend elements [list $kind $load]
    if { $kind == "flop" } {
      if { [dict exists $on_chain $load] } {
        set end "loop at [$load getName]"
        break
      }
      dict set on_chain $load $index
      incr inversions
      set net [[$load findITerm QN] getNet]
    } else {
      set net [[$load findITerm Q] getNet]
    }
  }
  if { $end != "scan_out\[$index\]" } {
    incr chain_faults
    puts "      chain $index from scan_in\[$index\] ends: $end"
  }
  lappend chains [list $elements $inversions]
}
set missing [expr { [llength $scan_flops] - [dict size $on_chain] }]
set lengths {}
foreach chain $chains {
  set flops 0
  foreach element [lindex $chain 0] {
    if { [lindex $element 0] == "flop" } {
      incr flops
    }
  }
  lappend lengths $flops
}
result [expr { $chain_faults == 0 && $missing == 0 }] "scan chains" \
  "$chain_count chains of $lengths flops, $missing scan flops on no chain"

# Check the clock sets and the balance: chains 0 to 6 on the clk_mc trees,
# chain 7 on hclk, the clk_mc chains within one flop of each other
set foreign 0
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set allowed [expr { $index < 7 ? {clk_mc clk_fe clk_q} : {hclk} }]
  foreach element [lindex $chain 0] {
    lassign $element kind inst
    if { $kind == "flop" && [clock_tree $inst] ni $allowed } {
      incr foreign
      if { $foreign <= 10 } {
        puts "      [$inst getName] on [clock_tree $inst] in chain $index"
      }
    }
  }
}
set fast_lengths [lrange $lengths 0 6]
set spread [expr { [tcl::mathfunc::max {*}$fast_lengths] - [tcl::mathfunc::min {*}$fast_lengths] }]
result [expr { $foreign == 0 && $spread <= 1 }] "chain clocks" \
  "$foreign flops on a chain of another clock, clk_mc chains differ by $spread flops"

# Check the tree changes: one lockup latch on the launching tree at each
# change, none anywhere else
set changes 0
set lockups 0
set lockup_faults 0
set first_stages 0
set stage_ends 0
foreach inst $scan_flops {
  if { [is_sync_first_stage $inst] } {
    incr first_stages
  }
}
foreach chain $chains {
  set elements [lindex $chain 0]
  set previous ""
  set latch ""
  foreach element $elements {
    lassign $element kind inst
    if { $kind == "latch" } {
      incr lockups
      if { $previous == "" || $latch != "" ||
           [clock_tree $inst] != [clock_tree $previous] } {
        incr lockup_faults
        puts "      lockup [$inst getName] misplaced or on the wrong tree"
      }
      if { $previous != "" && [is_sync_first_stage $previous] } {
        incr stage_ends
        puts "      [$previous getName] ends a segment at [$inst getName]"
      }
      set latch $inst
      continue
    }
    if { $previous != "" && [clock_tree $inst] != [clock_tree $previous] } {
      incr changes
      if { $latch == "" } {
        incr lockup_faults
        puts "      no lockup from [$previous getName] ([clock_tree $previous]) to [$inst getName] ([clock_tree $inst])"
      }
    } elseif { $latch != "" } {
      incr lockup_faults
      puts "      lockup [$latch getName] within tree [clock_tree $inst]"
    }
    set previous $inst
    set latch ""
  }
  if { $previous != "" && [is_sync_first_stage $previous] } {
    incr stage_ends
    puts "      [$previous getName] ends its chain"
  }
}
result [expr { $lockup_faults == 0 }] "lockup latches" \
  "$lockups lockup latches at $changes tree changes, $lockup_faults faults"
result [expr { $stage_ends == 0 && $first_stages > 0 }] "chain ends" \
  "$stage_ends of $first_stages synchronizer first stages end a chain or a segment"

# Compare the traced chains with the description that the stitching wrote
set described {}
set description_faults 0
if { ![info exists ::env(SCAN_CHAINS)] || ![file readable $::env(SCAN_CHAINS)] } {
  incr description_faults
  puts "      no chain description in SCAN_CHAINS"
} else {
  set file [open $::env(SCAN_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+)$} $line -> index position kind name tree] } {
      dict lappend described $index $name
    } elseif { $line != "" && ![regexp {^(#|chain )} $line] } {
      incr description_faults
      puts "      unread line in the chain description: $line"
    }
  }
  close $file
}
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set traced {}
  foreach element [lindex $chain 0] {
    lappend traced [[lindex $element 1] getName]
  }
  if { ![dict exists $described $index] || [dict get $described $index] != $traced } {
    incr description_faults
    puts "      chain $index differs from its description"
  }
}
result [expr { $description_faults == 0 }] "chain description" \
  "$description_faults differences from [expr { [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : {no file} }]"
set parities {}
foreach chain $chains {
  lappend parities [expr { [lindex $chain 1] % 2 }]
}
puts "INFO  chain inversion  $parities (1 inverts)"

# Check that every clock gate opens in shift, on scan_en for a leaf gate and
# on test_mode too for the root gates of clk_fe and clk_q
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set ports [input_ports [[$inst findITerm SE] getNet]]
  if { "scan_en" ni $ports && "test_mode" ni $ports } {
    incr loose_gates
    puts "      [$inst getName] opens on '$ports'"
  }
}
result [expr { $loose_gates == 0 && $gates > 0 }] "clock gates" \
  "$loose_gates of $gates clock gates not opened in shift"

# Check routing layers: signals on M1 to M7, supply pins on M9
set max_level [[$tech findLayer M7] getRoutingLevel]
result [expr { $min_routing == "M2" && $max_routing == "M7" }] "routing layers" \
  "flow routes signals on $min_routing to $max_routing"
set high_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] ni {POWER GROUND} } {
        if { $level > $max_level } {
          incr high_pins
        }
      } else {
        dict incr supply_pins [[$pin_box getTechLayer] getName]
      }
    }
  }
}
result [expr { $high_pins == 0 }] "signal pins" "$high_pins signal pins above M7"
result [expr { [dict keys $supply_pins] == "M9" }] "supply pins" "supply pins on [dict keys $supply_pins]"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    foreach shape [[$net getWire] getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level } {
        incr high_wires
      }
    }
  }
}
result [expr { $high_wires == 0 }] "signal wires" "$high_wires signal wire shapes above M7"

if { $failures > 0 } {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
