# Clock pin guard against bad trees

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

# Read the slow corner and the tree database
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {L R SL} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
puts "Reading $::env(CTS_ODB)"
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/setup.tcl
source flow/clock_pins.tcl
set block [ord::get_db_block]

# Run the guard on the tree as built
set status [catch { connect_dropped_clock_pins $block } message]
result [expr { $status == 0 }] "tree as built" [expr { $status ? $message : "no clock pin left without a net" }]
set status [catch { report_above_leaf_registers $block } message]
result [expr { $status == 0 }] "above-leaf report" [expr { $status ? $message : "report written" }]

# Drop a split leaf gate's clock pin, which the guard must connect again
set gate ""
foreach inst [$block getInsts] {
  if { [regexp {_split_\d+$} [$inst getName]] && [[$inst findITerm CLK] getNet] != "NULL" } {
    set gate $inst
    break
  }
}
if { $gate eq "" } {
  result 0 "dropped split gate" "no split leaf gate with a clock net in the database"
} else {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set status [catch { connect_dropped_clock_pins $block } message]
  set connected [$clock_pin getNet]
  result [expr { $status == 0 && $connected != "NULL" }] "dropped split gate" \
    "[$gate getName]/CLK: [expr { $status ? $message : "connected to [$connected getName]" }]"
  $clock_pin disconnect
  $clock_pin connect $net
}

# Drop a flop's clock pin, which must stop the flow
set flop [$block findInst {fe_req_rst$_DFF_P_}]
if { $flop == "NULL" } {
  result 0 "dropped flop clock" "fe_req_rst flop not found"
} else {
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set status [catch { connect_dropped_clock_pins $block } message]
  result [expr { $status != 0 && [string match "*FLW-0903*" $message] }] "dropped flop clock" \
    [expr { $status ? $message : "the guard went on without an error" }]
  $clock_pin connect $net
}

if { $failures > 0 } {
  puts "CLOCK PIN FAULTS FAIL: $failures cases"
  exit 1
}
puts "CLOCK PIN FAULTS PASS"
