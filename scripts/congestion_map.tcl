# Congestion map of the global route: the routed guides of 5_1_grt.odb are
# routed again by the global router with the flow's own settings, and the
# router's usage per tile is written as CSV (make congestion-map)

source $::env(SCRIPTS_DIR)/load.tcl

proc fail { reason } {
  puts "CONGESTION MAP FAIL: $reason"
  exit 1
}

if { ![info exists ::env(HEATMAP_CSV)] } {
  fail "HEATMAP_CSV is not set"
}
if { ![file readable $::env(RESULTS_DIR)/5_1_grt.odb] } {
  fail "$::env(RESULTS_DIR)/5_1_grt.odb is missing"
}
load_design 5_1_grt.odb 5_1_grt.sdc

# The flow's global route after its repair: the same pin access and
# arguments as the flow's global_route step, on the repaired design
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
if { [catch { log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) } message] } {
  fail "global_route: $message"
}

# The heat map is filled only inside the GUI, which the flow runs offscreen
file delete $::env(HEATMAP_CSV)
set ::congestion_csv $::env(HEATMAP_CSV)
set ::congestion_error ""
if { ![ord::openroad_gui_compiled] } {
  fail "openroad has no GUI, so the routing heat map cannot be read"
}
gui::show {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  if { [catch { gui::dump_heatmap Routing $::congestion_csv } message] } {
    set ::congestion_error $message
  }
} false
if { $::congestion_error ne "" } {
  fail "dump_heatmap: $::congestion_error"
}
if { ![file exists $::env(HEATMAP_CSV)] || [file size $::env(HEATMAP_CSV)] == 0 } {
  fail "dump_heatmap wrote no data to $::env(HEATMAP_CSV)"
}
puts "Congestion map written to $::env(HEATMAP_CSV)"
