# Crossing report multicycle fault

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Busy sample
# This exception names rank_engine.busy_count and starts only at its
# registers, so the report accepts it.
set_multicycle_path 2 -setup -from [get_pins {u_rank_engine.busy_count[*]$_DFF_P_/CLK}] \
  -to [get_clocks clk_q]

# Drain sample
# This exception names rank_engine.drain_hold, which the RTL does not declare.
set_multicycle_path 2 -setup -from [get_pins {u_rank_engine.drain_requests[*]$_SDFFE_PP0P_/CLK}] \
  -to [get_clocks clk_q]

# Ranked window
# This exception names rank_engine.sample_busy but ends at a bank window
# register instead.
set_multicycle_path 2 -setup -from [get_clocks clk_q] \
  -to [get_pins {u_window[3].u_bank_window.rank[1]$_DFFE_PP_/D}]
