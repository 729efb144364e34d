# Bank-group slices released

# Drop the slice regions before legalization. Buffers from timing repair and
# the clock tree join no group, and the legalizer would keep them out of
# every region.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  utl::info FLW 945 "Released region [$region getName]"
  odb::dbRegion_destroy $region
}

# Pad the window flops to lower their local density
if { [info exists ::env(SLICE_FLOP_PADDING)] && $::env(SLICE_FLOP_PADDING) > 0 } {
  set_placement_padding -instances [get_cells u_window*] \
    -left $::env(SLICE_FLOP_PADDING) -right $::env(SLICE_FLOP_PADDING)
  utl::info FLW 946 "Window flops padded by $::env(SLICE_FLOP_PADDING) sites each side"
}

# Pad the window flops as well when that trial is combined with the regions
if { [info exists ::env(WINDOW_PADDING)] && $::env(WINDOW_PADDING) > 0 } {
  source $::env(FLOW_DIR)/window_padding.tcl
}
