# Clock tree set-up

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# Estimate clock wires on M5, whose resistance is well below the platform's
# clock wire figure
set_wire_rc -clock -layer M5

# Find the root gates of clk_fe and clk_q
set ::root_gates {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if { ![get_property $sources is_port] } {
    lappend ::root_gates [$block findInst [get_full_name [$sources instance]]]
  }
}

# Size up the root gates, which drive the divided trees from the clock entry
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach gate $::root_gates {
  $gate swapMaster $root_gate_master
  utl::info FLW 972 "Root gate [$gate getName] is now [$root_gate_master getName]"
}

# Take the root gates off clk_mc before the tree is built. The tree builder
# would balance them with the leaf gates against the registers and put the
# whole clk_mc depth ahead of the divided trees, so they are hung on the
# clk_mc port net at the clock entry afterwards.
set ::root_gate_clocks {}
foreach gate $::root_gates {
  set iterm [$gate findITerm CLK]
  lappend ::root_gate_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
utl::info FLW 973 "Took [llength $::root_gate_clocks] root gate clock pins off the tree"

# Take the register file clock pins off their nets before the tree is built.
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the flops, so they get leaf buffers of their own afterwards.
set ::register_file_clocks {}
foreach inst [register_files] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::register_file_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 970 "Took [llength $::register_file_clocks] register file clock pins off the tree"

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

# Split each leaf gate by location into copies that drive their registers
# directly, as a leaf buffer does. A gate whose registers spread over 30 to
# 90 um got three buffer levels of its own behind it, and balancing those
# pushed clk_mc to 400 ps. A copy drives at most 12 registers within 16 um of
# half-perimeter.
set max_count 12
set max_span [dbu 16]
set leaf_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set leaf_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch $::root_gates $inst] < 0 } {
    lappend leaf_gates $inst
  }
}

set copies 0
foreach gate $leaf_gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_sinks $sinks $max_count $max_span] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    if { $index == 0 } {
      set copy $gate
      $copy swapMaster $leaf_gate_master
    } else {
      set name "[$gate getName]_split_$index"
      set copy [odb::dbInst_create $block $leaf_gate_master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 974 "Split [llength $leaf_gates] leaf clock gates into [expr { [llength $leaf_gates] + $copies }]"

# Repair the enable nets that the split copies now share. Each copy joins its
# gate's enable net, so one enable driver can reach twenty gates across a
# bank window, and no placement repair has seen those nets yet.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
