# Clock tree completion

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_pins.tcl

# Collect the leaf nets that a clock net reaches through tree buffers
proc clock_leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![is_tree_buffer $inst] } {
        set is_leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { $is_leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang the root gates on the clk_mc port net at the clock entry
foreach entry $::root_gate_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

# Collect the buffers that drive leaf nets of a tree
proc leaf_buffers { root } {
  set buffers {}
  foreach net [clock_leaf_nets $root] {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [is_tree_buffer [$driver getInst]] } {
      lappend buffers [$driver getInst]
    }
  }
  return $buffers
}

# Give each register file clock pin a copy of the nearest leaf buffer of its
# own tree, placed beside that buffer and driven from the same net, so that
# the pin sees a leaf arrival. Hung on a leaf net, a pin 43 um away from the
# driver came 57 ps after the registers.
set block [ord::get_db_block]
array set buffers_of {}
set index 0
set register_file_copies {}
foreach entry $::register_file_clocks {
  lassign $entry iterm root
  set root_name [$root getName]
  if { ![info exists buffers_of($root_name)] } {
    set buffers_of($root_name) [leaf_buffers $root]
  }
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach buffer $buffers_of($root_name) {
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 975 "No leaf buffer on $root_name for [[$iterm getInst] getName]"
  }

  set name "clkbuf_regfile_$index"
  set copy [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  foreach pin [$best getITerms] {
    set mterm_name [[$pin getMTerm] getName]
    if { [$pin isInputSignal] } {
      [$copy findITerm $mterm_name] connect [$pin getNet]
    } elseif { [$pin isOutputSignal] } {
      [$copy findITerm $mterm_name] connect $net
    }
  }
  $iterm connect $net
  $copy setLocation {*}[$best getLocation]
  $copy setPlacementStatus PLACED
  lappend register_file_copies $copy
  utl::info FLW 971 [format "%s/%s on %s, copy of %s, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$best getName] [um $best_distance]]
  incr index
}

# Connect the clock pins that the tree left unconnected
connect_dropped_clock_pins $block

# Legalize the new buffers
detailed_placement

# Read the constraints again with the tree in place, so that port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the register file copies and the early leaf drivers
# (clock_balance.tcl), then legalize the moved and new cells
source $::env(FLOW_DIR)/clock_balance.tcl
balance_register_file_copies $register_file_copies $::env(CTS_SKEW_AIM)
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_CELL)]
foreach clock {clk_mc clk_fe clk_q hclk} {
  slow_early_drivers $clock $::env(CTS_SKEW_AIM) $delay_master
}
detailed_placement
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose

# List registers on a clock net above the leaf buffers
report_above_leaf_registers $block
