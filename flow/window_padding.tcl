# Window flop padding

# Pad the bank window flops for legalization. The global placer in this
# build pads every cell alike and reads no per-instance padding, so the
# padding is set in the detailed placement session, where an instance's own
# padding takes precedence over the flow's global padding.
set padding $::env(WINDOW_PADDING)
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_window* [$inst getName]] && [[$inst getMaster] isSequential] } {
    dpl::set_padding_inst $inst $padding $padding
    incr padded
  }
}
if { $padded == 0 } {
  utl::error FLW 950 "No bank window flops found to pad"
}
utl::info FLW 951 "$padded window flops padded by $padding sites each side"
