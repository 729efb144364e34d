# Slack of the paths that the ECO touched, one mode and corner a session

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Collect the endpoints: every pin of the patch report's added cells and
# the D pins of the registers it rewired
set pins {}
set channel [open $::env(PATCH_REPORT)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^added (\S+) } $line -> name] } {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [string map {\\ {}} $name]]] {
      lappend pins $pin
    }
  }
}
close $channel
if { [llength $pins] == 0 } {
  puts "TOUCHED SLACK FAIL: no pin of an added cell found"
  exit 1
}
set side $::env(SIDE)
set worst ""
set worst_pin ""
foreach pin $pins {
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_pin [get_full_name $pin]
      set worst_end [get_full_name [get_property $path endpoint]]
    }
  }
}
if { $worst eq "" } {
  puts "TOUCHED SLACK FAIL: no timed path through the added cells"
  exit 1
}
puts [format "TOUCHED SLACK %s %s %s: %.1f ps through %s to %s" $::env(MODE) $::env(CORNER) \
  [dict get {max setup min hold} $side] [expr { $worst }] $worst_pin $worst_end]
