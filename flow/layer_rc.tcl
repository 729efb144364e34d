# Wire parasitics for estimation

# Scale the platform's layer figures to run f1's extraction. The factors are
# the median ratios of extracted to estimated resistance and capacitance on
# nets of 10 um and more, by the net's main layer (runs/parasitic_correlation.rst).
# Short nets come out below the estimate and are left as they are.
set rc_factors {
  M2 {1.10 1.00}
  M3 {1.12 1.03}
  M4 {1.04 1.07}
  M5 {1.02 1.05}
  M6 {1.00 1.10}
  M7 {1.00 1.11}
  signal {1.11 1.02}
}

# Read the platform's figures
source $::env(PLATFORM_DIR)/setRC.tcl
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
while { [gets $platform_rc line] >= 0 } {
  if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c] } {
    set key $layer
  } elseif { [regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c] } {
    set key signal
  } else {
    continue
  }
  if { ![dict exists $rc_factors $key] } {
    continue
  }
  lassign [dict get $rc_factors $key] r_factor c_factor
  set r [expr { $r * $r_factor }]
  set c [expr { $c * $c_factor }]
  if { $key == "signal" } {
    set_wire_rc -signal -resistance $r -capacitance $c
  } else {
    set_layer_rc -layer $key -resistance $r -capacitance $c
  }
  incr scaled
}
close $platform_rc

# Stop if the platform file changed its form
if { $scaled != [dict size $rc_factors] } {
  error "layer_rc.tcl scaled $scaled of [dict size $rc_factors] entries of the platform's setRC.tcl"
}
puts "Scaled the wire parasitics of $scaled entries to run f1's extraction"
