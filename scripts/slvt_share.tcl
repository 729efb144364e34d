# SLVT share of the standard cells

proc fail { reason } {
  puts "SLVT SHARE FAIL: $reason"
  exit 1
}

# Read the design
if { ![info exists ::env(DESIGN_ODB)] || ![file readable $::env(DESIGN_ODB)] } {
  fail "no readable database in DESIGN_ODB"
}
puts "Reading $::env(DESIGN_ODB)"
if { [catch { read_db $::env(DESIGN_ODB) } message] } {
  fail "cannot read $::env(DESIGN_ODB): $message"
}
set block [ord::get_db_block]

# Count the standard cells by the Vt suffix of their master
set counts {L 0 R 0 SL 0}
set physical {}
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind] } {
    dict incr physical $kind
  } elseif { [$master isBlock] } {
    incr macros
  } elseif { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    dict incr counts $vt
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "Left out: $macros macros, physical-only cells [expr { [dict size $physical] ? $physical : {none} }]"
if { $total == 0 } {
  fail "no standard cells in $::env(DESIGN_ODB)"
}

# Report each Vt
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts [format "%-5s %7d cells  %5.1f%%" $label [dict get $counts $vt] \
    [expr { 100.0 * [dict get $counts $vt] / $total }]]
}
puts [format "%-5s %7d cells" all $total]

# Check the SLVT limit and that every cell had a Vt
set share [expr { 100.0 * [dict get $counts SL] / $total }]
set reasons {}
if { $share > 25.0 } {
  lappend reasons [format "%.1f%% SLVT, limit 25%%" $share]
}
if { [llength $unknown] > 0 } {
  foreach cell [lrange $unknown 0 9] {
    puts "      no Vt for $cell"
  }
  lappend reasons "[llength $unknown] cells of unknown Vt"
}
if { [llength $reasons] > 0 } {
  fail [join $reasons ", "]
}
puts [format "SLVT SHARE PASS: %.1f%%" $share]
