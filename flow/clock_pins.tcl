# Clock pins after the tree

# Tell tree buffers from sinks by master
proc is_tree_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Connect split leaf gates whose clock pin the tree left unconnected
# The tree builder can drop one sink of clk_mc (runs rel12 and rel13). Such a
# gate hangs on the clock net of its nearest split sibling, which shares its
# enable, so that timing repair sees the whole tree. Any other clock pin
# without a net stops the flow.
proc connect_dropped_clock_pins { block } {
  set unclocked {}
  foreach inst [$block getInsts] {
    if { [is_tree_buffer $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {CLK rclk wclk} && [$iterm getNet] == "NULL" } {
        lappend unclocked $iterm
      }
    }
  }
  foreach iterm $unclocked {
    set inst [$iterm getInst]
    if { ![regexp {^(.*)_split_\d+$} [$inst getName] -> original] } {
      utl::error FLW 903 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net after the tree"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance -1
    foreach sibling [$block getInsts] {
      set name [$sibling getName]
      if { $sibling eq $inst || ($name ne $original && ![string match "${original}_split_*" $name]) } {
        continue
      }
      set net [[$sibling findITerm CLK] getNet]
      if { $net == "NULL" } {
        continue
      }
      lassign [$sibling getLocation] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 904 "No clocked split sibling for [$inst getName]"
    }
    $iterm connect $best
    utl::warn FLW 905 [format "Connected %s/CLK to %s, %.1f um from its sibling" \
      [$inst getName] [$best getName] [um $best_distance]]
  }
  utl::info FLW 906 "[llength $unclocked] clock pins left unconnected by the tree"
}

# List registers on a clock net above the leaf buffers
# Their clock arrives before the rest of their domain. The flow's skew and
# crossing checks judge them after routing, and the ECO moves those named in
# ECO_CLOCK_LEAF_PINS onto a leaf net.
proc report_above_leaf_registers { block } {
  set listed {}
  if { [info exists ::env(ECO_CLOCK_LEAF_PINS)] } {
    foreach pattern $::env(ECO_CLOCK_LEAF_PINS) {
      foreach pin [get_pins -quiet -hierarchical $pattern] {
        lappend listed [get_full_name $pin]
      }
    }
  }
  set above_leaf 0
  foreach inst [$block getInsts] {
    if { [is_tree_buffer $inst] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set leaf_buffers 0
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [string match clkbuf_leaf_* [[$load getInst] getName]] } {
        incr leaf_buffers
      }
    }
    if { $leaf_buffers == 0 } {
      continue
    }
    incr above_leaf
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if { [llength $pin] != 1 } {
      utl::error FLW 909 "No timing pin for [$inst getName]/CLK"
    }
    set pin_name [get_full_name $pin]
    utl::warn FLW 907 [format "%s on %s above %d leaf buffers, clock arrival %.1f ps%s" \
      $pin_name [[$iterm getNet] getName] $leaf_buffers [get_property $pin arrival_max_rise] \
      [expr { $pin_name in $listed ? ", listed in ECO_CLOCK_LEAF_PINS" : "" }]]
  }
  utl::info FLW 908 "$above_leaf registers on a clock net above the leaf buffers"
}
