# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_cells {}
set ::eco_nets {}
set ::eco_touched [dict create]

# Record the start
write_def $::env(RESULTS_DIR)/6_eco_before.def
set fill_masters {}
foreach master $::env(FILL_CELLS) {
  dict set fill_masters $master 1
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

proc eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 700 "ECO: no master $name"
  }
  return $master
}

proc eco_touch { net } {
  if { $net != "NULL" } {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 701 "ECO: net $name exists"
  }
  lappend ::eco_nets $net
  eco_touch $net
}

proc eco_new_cell { name master source } {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if { $inst == "NULL" } {
    utl::error FLW 702 "ECO: cell $name exists"
  }
  lappend ::eco_cells $inst
  return $inst
}

# Add a register as the scan twin of its synthesized flop. Its clock and
# scan enable come later from the nearest register of its group.
proc eco_new_flop { name master candidates } {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    utl::error FLW 703 "ECO: register $name has no scan twin for $master"
  }
  eco_new_cell $name SDFHx${drive}_ASAP7_75t_${vt} $name
  dict set ::eco_clock_candidates $name $candidates
}

proc eco_net { ref } {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    q - newq {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 705 "ECO: no register $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
        $iterm connect $net
        lappend ::eco_nets $net
      }
    }
    d {
      set net [[[$block findInst $name] findITerm D] getNet]
    }
    port {
      # Take an input after the flow's port buffer
      set net [[$block findBTerm $name] getNet]
      set buffers {}
      foreach iterm [$net getITerms] {
        lappend buffers [$iterm getInst]
      }
      if { [llength $buffers] == 1 && [string match BUF* [[[lindex $buffers 0] getMaster] getName]] } {
        set net [[[lindex $buffers 0] findITerm Y] getNet]
      }
    }
    default {
      utl::error FLW 706 "ECO: unknown reference $ref"
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 707 "ECO: reference $ref has no net"
  }
  return $net
}

proc eco_connect { inst_name pin ref } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set net [eco_net $ref]
  [$inst findITerm $pin] connect $net
  eco_touch $net
}

proc eco_rewire_d { name ref } {
  set iterm [[[ord::get_db_block] findInst $name] findITerm D]
  eco_touch [$iterm getNet]
  lappend ::eco_lost [$iterm getNet]
  $iterm disconnect
  set net [eco_net $ref]
  $iterm connect $net
  eco_touch $net
}

proc eco_rewire_output { port ref } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  if { [llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]] } {
    utl::error FLW 708 "ECO: output $port is not driven by one port buffer"
  }
  set input [[lindex $drivers 0] findITerm A]
  eco_touch [$input getNet]
  lappend ::eco_lost [$input getNet]
  $input disconnect
  set new [eco_net $ref]
  $input connect $new
  eco_touch $new
}

# Apply the netlist patch
set ::eco_siblings [dict create]
set ::eco_clock_candidates [dict create]
set ::eco_lost {}
source $::env(ECO_PATCH)
utl::info FLW 710 "ECO: [llength $::eco_cells] cells and [llength $::eco_nets] nets added by the patch"

# Sweep the gates that drove only the loads the patch took away
set removed_logic {}
while { [llength $::eco_lost] > 0 } {
  set net [lindex $::eco_lost 0]
  set ::eco_lost [lrange $::eco_lost 1 end]
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $driver eq "" || $loads > 0 || [lsearch -exact $::eco_cells $driver] >= 0 } {
    continue
  }
  set master [[$driver getMaster] getName]
  if { [regexp {^(SDF|DFF|ICG|DLL|TIE)} $master] || [llength [$driver getITerms]] == 0 } {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
      set used 1
    }
  }
  if { $used } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && [$iterm isInputSignal] } {
      eco_touch $input
      lappend ::eco_lost $input
    }
  }
  eco_touch $net
  lappend removed_logic [$driver getName]
  odb::dbInst_destroy $driver
}
set ::eco_removed_nets {}
foreach net [dict values $::eco_touched] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend ::eco_removed_nets [$net getName]
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 711 "ECO: [llength $removed_logic] dead gates swept: $removed_logic"

# Place each new cell at the middle of the pins it connects
proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set placed [dict create]
for { set round 0 } { $round < 4 } { incr round } {
  foreach inst $::eco_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [dict exists $start_cells [$other_inst getName]] || [dict exists $placed [$other_inst getName]] } {
          lassign [pin_center $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $::eco_cells {
  if { ![dict exists $placed [$inst getName]] } {
    utl::error FLW 712 "ECO: no placed neighbour for [$inst getName]"
  }
}

# Clock each new register from the nearest register of its group
dict for {name candidates} $::eco_clock_candidates {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $candidates {
    set other [$block findInst $candidate]
    if { $other == "NULL" } {
      utl::error FLW 704 "ECO: no register $candidate"
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $other]
    }
  }
  set sibling [lindex $best 1]
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  dict set ::eco_siblings $name [$sibling getName]
  utl::info FLW 709 [format "ECO: %s clocked with %s, %.1f um away" $name [$sibling getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
}

# Buffer every new net with more loads than a leaf buffer should drive
proc center_of { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}
proc split_loads { iterms limit } {
  if { [llength $iterms] <= $limit } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $spread_x >= $spread_y ? 0 : 1 }]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [pin_center $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}
set buffer_count 0
proc buffer_net { net limit } {
  global buffer_count
  set block [ord::get_db_block]
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] <= $limit } {
      return
    }
    set inputs {}
    foreach group [split_loads $loads $limit] {
      set name eco_buffer_$buffer_count
      incr buffer_count
      set buffer [eco_new_cell $name $::env(ECO_TREE_BUFFER) $name]
      $buffer setLocation {*}[center_of $group]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${name}_out]
      lappend ::eco_nets $leaf
      eco_touch $leaf
      [$buffer findITerm Y] connect $leaf
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
    }
  }
}
foreach net $::eco_nets {
  if { [llength [$net getITerms]] > $::env(ECO_TREE_FANOUT) + 1 } {
    set before [llength [$net getITerms]]
    buffer_net $net $::env(ECO_TREE_FANOUT)
    utl::info FLW 713 "ECO: [$net getName] with [expr { $before - 1 }] loads buffered"
  }
}
utl::info FLW 714 "ECO: $buffer_count tree buffers"

# Stitch each new register into the shortest chain of its clock set, beside
# the register of its own tree that adds the least wire
proc read_chains { file } {
  set chains [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [regexp {^chain (\d+) (\S+) (\S+) flops (\d+) lockups (\d+)$} $line -> index scan_in scan_out] } {
      dict set chains $index ports [list $scan_in $scan_out]
      dict set chains $index items {}
    } elseif { [regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+)$} $line -> index position kind name tree] } {
      dict with chains $index {
        lappend items [list $kind $name $tree]
      }
    } else {
      utl::error FLW 715 "ECO: unparsed line in $file: $line"
    }
  }
  close $channel
  return $chains
}
proc write_chains { chains file } {
  set channel [open $file w]
  puts $channel "# Scan chains written by flow/scan.tcl after global placement"
  puts $channel "# and by eco/apply.tcl for the registers that the ECO adds"
  puts $channel "# chain position kind instance tree"
  foreach index [lsort -integer [dict keys $chains]] {
    set items [dict get $chains $index items]
    set flops 0
    set lockups 0
    set lines {}
    foreach item $items {
      lassign $item kind name tree
      lappend lines "$index $flops $kind $name $tree"
      if { $kind eq "flop" } {
        incr flops
      } else {
        incr lockups
      }
    }
    puts $channel "chain $index [join [dict get $chains $index ports]] flops $flops lockups $lockups"
    puts $channel [join $lines "\n"]
  }
  close $channel
}
proc chain_flops { chains index } {
  set count 0
  foreach item [dict get $chains $index items] {
    if { [lindex $item 0] eq "flop" } {
      incr count
    }
  }
  return $count
}

set chains [read_chains $::env(RESULTS_DIR)/scan_chains_start.txt]
set stitched {}
dict for {name sibling} $::eco_siblings {
  set inst [$block findInst $name]

  # Find the sibling's tree and the chains of its clock set
  set tree ""
  dict for {index chain} $chains {
    foreach item [dict get $chain items] {
      if { [lindex $item 1] eq $sibling } {
        set tree [lindex $item 2]
      }
    }
  }
  if { $tree eq "" } {
    utl::error FLW 716 "ECO: $sibling is on no scan chain"
  }
  set set_chains [expr { $tree eq "hclk" ? {7} : {0 1 2 3 4 5 6} }]
  set shortest [lindex [lsort -integer [lmap index $set_chains { chain_flops $chains $index }]] 0]

  # Pick the cheapest link between two flops of that tree
  lassign [pin_center [$inst findITerm SI]] new_x new_y
  set best ""
  foreach index $set_chains {
    if { [chain_flops $chains $index] != $shortest } {
      continue
    }
    set items [dict get $chains $index items]
    for { set position 0 } { $position < [llength $items] - 1 } { incr position } {
      lassign [lindex $items $position] kind_a name_a tree_a
      lassign [lindex $items [expr { $position + 1 }]] kind_b name_b tree_b
      if { $kind_a ne "flop" || $kind_b ne "flop" || $tree_a ne $tree || $tree_b ne $tree } {
        continue
      }
      lassign [pin_center [[$block findInst $name_a] findITerm QN]] ax ay
      lassign [pin_center [[$block findInst $name_b] findITerm SI]] bx by
      set cost [expr { abs($ax - $new_x) + abs($ay - $new_y) + abs($bx - $new_x) + abs($by - $new_y)
                       - abs($ax - $bx) - abs($ay - $by) }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $index $position $name_a $name_b]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 717 "ECO: no link between two $tree flops in the shortest chain of its set"
  }
  lassign $best cost index position name_a name_b

  # Splice it in between the two. The link beside its neighbour is too
  # short to hold in shift, so its scan input comes through delay buffers.
  set scan_input [[$block findInst $name_b] findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  set delayed $link
  lassign [$inst getLocation] flop_x flop_y
  for { set stage 0 } { $stage < $::env(ECO_SCAN_HOLD_BUFFERS) } { incr stage } {
    set buffer_name eco_scan_hold_[llength $stitched]_$stage
    set buffer [eco_new_cell $buffer_name $::env(ECO_SCAN_HOLD_CELL) $buffer_name]
    $buffer setLocation $flop_x $flop_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $delayed
    set delayed [odb::dbNet_create $block ${buffer_name}_out]
    lappend ::eco_nets $delayed
    eco_touch $delayed
    [$buffer findITerm Y] connect $delayed
  }
  [$inst findITerm SI] connect $delayed
  set output [eco_net [list q $name QN]]
  $scan_input connect $output
  eco_touch $link
  eco_touch $output
  dict with chains $index {
    set items [linsert $items [expr { $position + 1 }] [list flop $name $tree]]
  }
  lappend stitched "$name chain $index after $name_a ([expr { $shortest + 1 }] flops)"
  utl::info FLW 718 "ECO: $name stitched into chain $index between $name_a and $name_b"
}
write_chains $chains $::env(RESULTS_DIR)/scan_chains.txt

# Legalize the new cells with every other cell locked. The fillers go first
# and come back where no new cell landed.
set fillers {}
foreach inst [$block getInsts] {
  if { [dict exists $fill_masters [[$inst getMaster] getName]] } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set wanted [dict create]
foreach inst $::eco_cells {
  dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
set placement_violations [check_placement -verbose]
if { $placement_violations ne "" && $placement_violations != 0 } {
  utl::error FLW 719 "ECO: legalization leaves $placement_violations placement violations"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Report how far legalization moved the new cells
set moves {}
foreach inst $::eco_cells {
  lassign [dict get $wanted [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  lappend moves [ord::dbu_to_microns [expr { abs($placed_x - $x) + abs($placed_y - $y) }]]
}
set moves [lsort -real $moves]
utl::info FLW 722 [format "ECO: legalization moved the new cells %.2f um at most, %.2f um at the median" \
  [lindex $moves end] [lindex $moves [expr { [llength $moves] / 2 }]]]


# Route the new and changed nets alone
set route_nets {}
foreach net [dict values $::eco_touched] {
  if { [$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK" } {
    lappend route_nets $net
  }
}
# Route again the nets whose via or M2 wiring crosses a new cell with
# obstructions on those layers (the scan flops). The router checks new
# wires against cells, but a held wire under a new cell becomes a short.
source $::env(PROJECT_DIR)/eco/overlap.tcl
set obstructing {}
foreach inst $::eco_cells {
  foreach obstruction [[$inst getMaster] getObstructions] {
    if { [[$obstruction getTechLayer] getName] in {V1 M2} } {
      lappend obstructing $inst
      break
    }
  }
}
set crossing_nets {}
foreach net [eco_nets_over_cells $obstructing] {
  if { ![dict exists $::eco_touched [$net getName]] } {
    lappend crossing_nets [$net getName]
    lappend route_nets $net
  }
}
utl::info FLW 735 "ECO: [llength $crossing_nets] held nets cross the [llength $obstructing] new cells\
  with via or M2 obstructions and are routed again: $crossing_nets"
utl::info FLW 723 "ECO: [llength $route_nets] nets to route"
# Wait for memory, since the machine may be routing another database
while { 1 } {
  set meminfo [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+) kB} [read $meminfo] -> available
  close $meminfo
  if { $available / 1048576 >= $::env(ECO_ROUTE_MEMORY_GB) } {
    break
  }
  utl::info FLW 725 "[expr { $available / 1048576 }] GB available, waiting for $::env(ECO_ROUTE_MEMORY_GB) GB before routing"
  after 60000
}
source $::env(FLOW_DIR)/eco_route.tcl

# Read the router's markers as boxes in database units, with their nets
proc read_markers { file } {
  set block [ord::get_db_block]
  set markers {}
  set channel [open $file]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {srcs:(.*)$} $line -> sources] } {
      set nets {}
      foreach source $sources {
        if { [regsub {^net:} $source {} name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1] } {
      lappend markers [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] $nets]
    }
  }
  close $channel
  return $markers
}

# Route the ECO's nets. Where the router leaves a marker at a new cell, that
# cell is placed again away from it and only its nets are routed again,
# since the held wiring around it cannot move.
set route_folder $::env(RESULTS_DIR)/eco_route
set names [lmap net $route_nets { $net getName }]
set names_routed $names
set route_set [dict create]
foreach name $names {
  dict set route_set $name 1
}
set moved_again {}
set released {}
for { set attempt 1 } { 1 } { incr attempt } {
  set report $route_folder/eco_route_drc_$attempt.rpt
  set violations [eco_route_nets $names $route_folder -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1 -output_drc $report]
  utl::info FLW 727 "ECO: routing attempt $attempt of [llength $names] nets leaves $violations violations"
  if { $violations == 0 } {
    break
  }
  if { $attempt == $::env(ECO_ROUTE_ATTEMPTS) } {
    orfs_write_db $::env(RESULTS_DIR)/6_eco-failed.odb
    utl::error FLW 724 "ECO: routing leaves $violations violations after $attempt attempts"
  }

  # Find the new cells at the markers
  set markers [read_markers $report]
  if { [llength $markers] == 0 } {
    utl::error FLW 728 "ECO: $violations violations but no marker in $report"
  }
  set margin [ord::microns_to_dbu 0.6]
  set culprits [dict create]
  set names {}
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 nets
    foreach inst $::eco_cells {
      set box [$inst getBBox]
      if { [$box xMin] - $margin < $x1 && $x0 < [$box xMax] + $margin
           && [$box yMin] - $margin < $y1 && $y0 < [$box yMax] + $margin } {
        dict set culprits [$inst getName] $inst
      }
    }
    foreach name $nets {
      if { [dict exists $route_set $name] } {
        lappend names $name
      } elseif { $attempt >= $::env(ECO_ROUTE_RELEASE_AFTER) && [$block findNet $name] != "NULL"
                 && ![[$block findNet $name] isSpecial] && [[$block findNet $name] getSigType] eq "SIGNAL" } {
        # Free a held net that a marker names once moving cells has not
        # cleared it, and report it with the patch
        dict set route_set $name 1
        lappend released $name
        lappend names $name
      }
    }
  }
  if { [dict size $culprits] == 0 && [llength $names] == 0 } {
    orfs_write_db $::env(RESULTS_DIR)/6_eco-failed.odb
    utl::error FLW 729 "ECO: no new cell at the markers of $report"
  }

  # Place them again with a blockage over their present sites
  set blockages {}
  foreach inst [dict values $culprits] {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $culprits [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  set placement_violations [check_placement -verbose]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if { $placement_violations ne "" && $placement_violations != 0 } {
    utl::error FLW 730 "ECO: placing cells again leaves $placement_violations placement violations"
  }

  # Route their nets and the marked ones again, every other wire held
  foreach inst [dict values $culprits] {
    lappend moved_again [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [dict exists $route_set [$net getName]] } {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  utl::info FLW 731 "ECO: [dict size $culprits] new cells placed again, [llength $names] nets to route again"
}

# Put back every filler that no new cell overlaps, and fill what the new
# cells leave of the others with fill of the same row, widest first
set boxes {}
foreach inst $::eco_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_widths {}
foreach master $::env(FILL_CELLS) {
  set object [eco_master $master]
  lappend fill_widths [list [$object getWidth] $object]
}
set fill_widths [lsort -integer -decreasing -index 0 $fill_widths]
set removed_fillers {}
set added_fillers {}
foreach filler $fillers {
  lassign $filler name master x y orient status
  set master_object [eco_master $master]
  set x1 [expr { $x + [$master_object getWidth] }]
  set y1 [expr { $y + [$master_object getHeight] }]
  set covers {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1 } {
      lappend covers [list [expr { max($bx0, $x) }] [expr { min($bx1, $x1) }]]
    }
  }
  if { [llength $covers] == 0 } {
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    continue
  }
  lappend removed_fillers $name
  set start $x
  foreach cover [concat [lsort -integer -index 0 $covers] [list [list $x1 $x1]]] {
    lassign $cover cover_x0 cover_x1
    while { $start < $cover_x0 } {
      set gap [expr { $cover_x0 - $start }]
      set chosen ""
      foreach entry $fill_widths {
        if { [lindex $entry 0] <= $gap } {
          set chosen [lindex $entry 1]
          break
        }
      }
      if { $chosen eq "" } {
        utl::error FLW 726 "ECO: a gap of $gap database units beside a new cell takes no fill cell"
      }
      set inst [odb::dbInst_create $block $chosen ECO_FILLER_[llength $added_fillers]]
      $inst setOrient $orient
      $inst setLocation $start $y
      $inst setPlacementStatus $status
      lappend added_fillers [$inst getName]
      incr start [$chosen getWidth]
    }
    set start [expr { max($start, $cover_x1) }]
  }
}
global_connect
utl::info FLW 720 "ECO: [llength $removed_fillers] fillers removed for new cells, [llength $added_fillers] added in the gaps left"
set placement_violations [check_placement -verbose]
if { $placement_violations ne "" && $placement_violations != 0 } {
  utl::error FLW 721 "ECO: fill leaves $placement_violations placement violations"
}

# Write the patch summary that sign-off's figures must match
set channel [open $::env(REPORTS_DIR)/6_eco_patch.txt w]
puts $channel "# Written by eco/apply.tcl"
puts $channel "cells_added [expr { [llength $::eco_cells] + [llength $added_fillers] }]"
puts $channel "  logic [llength $::eco_cells]"
puts $channel "  fillers [llength $added_fillers]"
puts $channel "cells_removed [expr { [llength $removed_logic] + [llength $removed_fillers] }]"
puts $channel "  dead gates [llength $removed_logic]"
puts $channel "  fillers [llength $removed_fillers]"
puts $channel "nets_rerouted [expr { [llength $route_nets] + [llength [lsort -unique $released]] }]"
puts $channel "stitched $stitched"
puts $channel "placed_again $moved_again"
puts $channel "held_nets_routed [llength [lsort -unique $released]] [lsort -unique $released]"
puts $channel "crossing_nets_routed [llength $crossing_nets] $crossing_nets"
foreach name $removed_logic {
  puts $channel "removed_gate $name"
}
foreach name $removed_fillers {
  puts $channel "removed_filler $name"
}
foreach inst $::eco_cells {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $added_fillers {
  puts $channel "added_filler $name"
}
close $channel

# Compare every other net's wiring with the start. Extraction is left to
# the final report, which writes its database before it extracts, because
# OpenRCX rewrites every wire of the session and drops its patches.
write_def $::env(RESULTS_DIR)/6_eco_after.def
set allowed [concat $names_routed [lsort -unique $released]]

# The supplies gain the new cells' pins, so their connections differ; their
# wiring is judged by sign-off's grid and drop checks
foreach net [$block getNets] {
  if { [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
    lappend allowed [$net getName]
  }
}
foreach name $::eco_removed_nets {
  lappend allowed $name
}
set channel [open $::env(RESULTS_DIR)/6_eco_routed_nets.txt w]
puts $channel [join $allowed "\n"]
close $channel
set compare_log $::env(REPORTS_DIR)/6_eco_net_compare.log
set compare_failed [catch {
  exec python3 $::env(PROJECT_DIR)/scripts/def_net_compare.py \
    $::env(RESULTS_DIR)/6_eco_before.def $::env(RESULTS_DIR)/6_eco_after.def \
    --allow-file $::env(RESULTS_DIR)/6_eco_routed_nets.txt > $compare_log 2>@1
}]
set channel [open $compare_log]
set compare_text [read $channel]
close $channel
if { ![regexp {(\d+) nets compared, (\d+) changed, (\d+) allowed to change} $compare_text -> \
        compared changed_nets allowed_changed] } {
  utl::error FLW 732 "ECO: no result in the net comparison ($compare_log)"
}
utl::info FLW 733 "ECO: net comparison of $compared nets, $changed_nets changed outside the ECO's\
  [llength $allowed] nets ($compare_log)"
if { $changed_nets > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/6_eco-failed.odb
  utl::error FLW 734 "ECO: $changed_nets nets outside the ECO changed their wiring"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
