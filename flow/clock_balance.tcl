# Clock balance after the tree: the register file clock copies and the early
# leaf drivers. Sourced by cts_post.tcl once the constraints are read with
# propagated clocks and placement parasitics are estimated (clock wires on
# M5), before timing repair, so that repair sees the balanced tree and
# legalization is free.
#
# Run f3 measured 95 ps of late-arrival spread in clk_mc on its routed
# parasitics against the specification's 80 ps. Its two ends came from this
# stage: queue RAM 0's rclk, whose copied leaf buffer drives 50 fF of clock
# pins, arrived 30 ps after the latest flop, and the three flops of one split
# leaf gate arrived 22 ps before the next. The same ends show on the tree's
# placement parasitics (305.9 and 203.8 ps).

# Sinks of a clock as the project's clock report counts them: register clock
# pins and register file clocks, by late rising arrival
proc clock_balance_arrivals { clock } {
  global clock_balance_pins
  set arrivals [dict create]
  set ram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::register_file_master"] \
    -filter "name == rclk || name == wclk"]
  foreach pin [concat [all_registers -clock_pins -clock $clock] $ram_pins] {
    if { [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      dict set arrivals [get_full_name $pin] $arrival
      dict set clock_balance_pins [get_full_name $pin] $pin
    }
  }
  return $arrivals
}

# The timing pin of a database pin. Database names keep the escaped
# brackets of bus bits, which the pin pattern takes literally.
proc exact_pin { name } {
  return [get_pins $name]
}

# The database name of a timing name: bus brackets escaped
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc clock_balance_spread { arrivals } {
  set values [lsort -real [dict values $arrivals]]
  return [list [lindex $values 0] [lindex $values end]]
}

# Latest arrival at a list of database pins
proc latest_arrival { iterms } {
  set latest ""
  foreach iterm $iterms {
    set pin [exact_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

# Put a register file clock copy on one of its taps. Taps B, C and D need the
# upper net; D also the repeater beside the register file.
proc set_copy_tap { copy tap option ram_pins repeater } {
  lassign $option net location
  set input [$copy findITerm A]
  $input disconnect
  $input connect $net
  $copy setLocation {*}$location
  set copy_net [[$copy findITerm Y] getNet]
  set repeater_net [[$repeater findITerm Y] getNet]
  [$repeater findITerm A] disconnect
  foreach iterm $ram_pins {
    $iterm disconnect
    if { $tap eq "D" } {
      $iterm connect $repeater_net
    } else {
      $iterm connect $copy_net
    }
  }
  if { $tap eq "D" } {
    [$repeater findITerm A] connect $copy_net
  }
}

# Choose for each register file clock copy where it taps the tree. A copy
# made as cts_post.tcl makes it (tap A) sits on the input net of the nearest
# leaf buffer, beside it, and arrives a buffer stage later than that buffer's
# flops with its heavier load. Tap B takes it one level up, onto the input net
# of the leaf buffer's driver, beside that driver, so that the upper net gains
# no wire. Tap C is one level up but stays beside the leaf buffer, which
# lengthens the upper net; it is tried only where that driver stands within
# 30 um. Tap D is tap B with a repeater of the same cell beside the register
# file, so that the long wire drives one input rather than 50 fF of clock
# pins: two stages from the upper net, as its registers have. On run f3's
# tree, taps B and C moved the copies 9 to 45 ps earlier, and queue RAM 0,
# 88 um from the nearest upper driver, stayed 35 ps after the latest register
# with tap B.
proc balance_register_file_copies { copies aim } {
  set block [ord::get_db_block]
  set options [dict create]
  set ram_pins [dict create]
  set repeaters [dict create]
  foreach copy $copies {
    set name [$copy getName]
    set pins {}
    foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] != $copy } {
        lappend pins $iterm
      }
    }
    dict set ram_pins $name $pins
    set repeater [odb::dbInst_create $block [$copy getMaster] "${name}_repeater"]
    set repeater_net [odb::dbNet_create $block "${name}_repeater_clock"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm Y] connect $repeater_net
    set pin_box [[lindex $pins 0] getBBox]
    $repeater setLocation [expr { [$pin_box xMin] - [[$copy getMaster] getWidth] - [dbu 2.5] }] [$pin_box yMin]
    $repeater setPlacementStatus PLACED
    dict set repeaters $name $repeater

    set input [$copy findITerm A]
    set leaf_net [$input getNet]
    set driver [$leaf_net getFirstOutput]
    set location [$copy getLocation]
    dict set options $name A [list $leaf_net $location]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set parent [$driver getInst]
    set upper_net [[$parent findITerm A] getNet]
    lassign [$parent getLocation] parent_x parent_y
    dict set options $name B [list $upper_net [list $parent_x $parent_y]]
    dict set options $name D [list $upper_net [list $parent_x $parent_y]]
    lassign $location x y
    if { abs($x - $parent_x) + abs($y - $parent_y) <= [dbu 30] } {
      dict set options $name C [list $upper_net $location]
    }
  }

  # The spread of the register sinks of each copy's clock
  set clock_of [dict create]
  set window [dict create]
  foreach clock [all_clocks] {
    set arrivals [clock_balance_arrivals [get_name $clock]]
    set values {}
    dict for {pin arrival} $arrivals {
      if { ![string match *u_ram/* $pin] && ![string match *u_memory/* $pin] } {
        lappend values $arrival
      }
    }
    if { [llength $values] > 0 } {
      set values [lsort -real $values]
      set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      dict set window [get_name $clock] [list [expr { [lindex $values end] - $aim }] $mean [lindex $values end]]
    }
  }
  foreach copy $copies {
    set name [$copy getName]
    set iterm [lindex [dict get $ram_pins $name] 0]
    set pin [exact_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict set clock_of $name [get_name [lindex [get_property $pin clocks] 0]]
  }

  # Each tap's arrival, all copies on the same tap at once, since they
  # share few nets
  set arrival_of [dict create]
  foreach tap {A B C D} {
    foreach copy $copies {
      set name [$copy getName]
      set this_tap [expr { [dict exists $options $name $tap] ? $tap : "A" }]
      set_copy_tap $copy $this_tap [dict get $options $name $this_tap] [dict get $ram_pins $name] \
        [dict get $repeaters $name]
    }
    estimate_parasitics -placement
    foreach copy $copies {
      set name [$copy getName]
      if { [dict exists $options $name $tap] } {
        dict set arrival_of $name $tap [latest_arrival [dict get $ram_pins $name]]
      }
    }
  }

  # A tap inside the window of its clock's registers (the latest register
  # and the aim below it) is taken nearest their mean; failing that, the tap
  # nearest the window. A repeater that is not used is removed.
  foreach copy $copies {
    set name [$copy getName]
    lassign [dict get $window [dict get $clock_of $name]] low mean high
    set best ""
    set best_cost 0
    dict for {tap arrival} [dict get $arrival_of $name] {
      if { $arrival >= $low && $arrival <= $high } {
        set cost [expr { abs($arrival - $mean) }]
      } else {
        set cost [expr { 1000 + max($low - $arrival, $arrival - $high) }]
      }
      if { $best eq "" || $cost < $best_cost } {
        set best $tap
        set best_cost $cost
      }
    }
    set repeater [dict get $repeaters $name]
    set_copy_tap $copy $best [dict get $options $name $best] [dict get $ram_pins $name] $repeater
    if { $best ne "D" } {
      set repeater_net [[$repeater findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $repeater_net
    }
    set detail {}
    dict for {tap arrival} [dict get $arrival_of $name] {
      lappend detail [format "%s %.1f" $tap $arrival]
    }
    utl::info FLW 960 [format "%s of %s: tap %s (%s ps; window %.1f to %.1f ps, register mean %.1f ps)" \
      $name [dict get $clock_of $name] $best [join $detail ", "] $low $high $mean]
  }
  estimate_parasitics -placement
}

proc slower_clock_twin { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt] } {
    return NULL
  }
  set twin [[ord::get_db] findMaster $stem[dict get {SL L L R} $vt]]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth]
       || [$twin getHeight] != [$master getHeight] } {
    return NULL
  }
  return $twin
}

# The leaf net of a sink, if its driver drives sinks of this clock only, none
# of them a clock gate and all of them early: driver, net and load count
proc early_leaf { arrivals pin_name low_bound } {
  global clock_balance_pins
  set pin [dict get $clock_balance_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if { $driver eq "" } {
    return ""
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach load $loads {
    set load_name [get_full_name $load]
    if { ![dict exists $arrivals $load_name]
         || [string match ICG* [get_property [get_cells -of_objects $load] ref_name]]
         || [dict get $arrivals $load_name] >= $low_bound } {
      return ""
    }
  }
  return [list [get_full_name [get_cells -of_objects $driver]] $net [llength $loads]]
}

proc latest_load { net } {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [exact_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr { max($latest, [get_property $pin arrival_max_rise]) }]
  }
  return $latest
}

# Slow the leaf drivers whose sinks all arrive more than the aim before the
# clock's latest sink: first by the slower Vt twin of the same outline (three
# rounds, SLVT to LVT to RVT), then by a delay buffer between the driver and
# its sinks, beside the driver (two rounds, so that a leaf can get two). A
# change that would make its sinks the latest of the clock is undone.
proc slow_early_drivers { clock aim delay_master } {
  set block [ord::get_db_block]
  set arrivals [clock_balance_arrivals $clock]
  lassign [clock_balance_spread $arrivals] low_before high_before
  set swaps 0
  set buffers 0
  foreach step {twin twin twin buffer buffer} {
    lassign [clock_balance_spread $arrivals] low high
    if { $high - $low <= $aim } {
      break
    }
    set low_bound [expr { $high - $aim }]
    set leaves [dict create]
    dict for {pin_name arrival} $arrivals {
      if { $arrival < $low_bound } {
        set leaf [early_leaf $arrivals $pin_name $low_bound]
        if { $leaf ne "" } {
          dict set leaves [get_full_name [lindex $leaf 1]] $leaf
        }
      }
    }
    set changed 0
    set inserted {}
    dict for {net_name leaf} $leaves {
      lassign $leaf driver_name net load_count
      set driver [$block findInst [db_name $driver_name]]
      set db_net [$block findNet [db_name $net_name]]
      if { $driver == "NULL" || $db_net == "NULL" } {
        utl::warn FLW 964 "$clock: leaf $net_name or its driver $driver_name not found in the database"
        continue
      }
      if { $step eq "twin" } {
        set master [$driver getMaster]
        set twin [slower_clock_twin $master]
        if { $twin == "NULL" } {
          continue
        }
        $driver swapMaster $twin
        if { [latest_load $db_net] > $high - 2 } {
          $driver swapMaster $master
          continue
        }
        utl::info FLW 961 "$clock: slowed [$driver getName] from [$master getName] to [$twin getName]"
        incr swaps
        incr changed
      } else {
        set loads {}
        foreach iterm [$db_net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads $iterm
          }
        }
        set name "clkdelay_[$driver getName]"
        while { [$block findInst $name] != "NULL" } {
          append name _d
        }
        set buffer [odb::dbInst_create $block $delay_master $name]
        set new_net [odb::dbNet_create $block "${name}_clock"]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm Y] connect $new_net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $new_net
        }
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        lappend inserted [list $buffer $db_net $new_net $loads $net_name $load_count]
      }
    }
    # Buffers are judged together, on one estimate of the parasitics
    if { [llength $inserted] > 0 } {
      estimate_parasitics -placement
      foreach entry $inserted {
        lassign $entry buffer db_net new_net loads net_name load_count
        if { [latest_load $new_net] > $high - 2 } {
          foreach iterm $loads {
            $iterm disconnect
            $iterm connect $db_net
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $new_net
          continue
        }
        utl::info FLW 962 "$clock: delay buffer [$buffer getName] ([$delay_master getName]) before $load_count sinks of $net_name"
        incr buffers
        incr changed
      }
    }
    estimate_parasitics -placement
    set arrivals [clock_balance_arrivals $clock]
    if { $changed == 0 && $step eq "buffer" } {
      break
    }
  }
  lassign [clock_balance_spread $arrivals] low high
  utl::info FLW 963 [format "%s spread on placement parasitics: %.1f ps before, %.1f ps after (aim %s ps), %.1f to %.1f ps; %d Vt swaps, %d delay buffers" \
    $clock [expr { $high_before - $low_before }] [expr { $high - $low }] $aim $low $high $swaps $buffers]
}
