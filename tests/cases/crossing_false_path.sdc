# Crossing report false path fault

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Front-end capture
# The request path is taken out of setup timing from clk_mc to clk_fe.
set_false_path -setup -from [get_clocks clk_mc] -to [get_clocks clk_fe]

# Divided clocks
# The two divided clocks are declared asynchronous to each other.
set_clock_groups -asynchronous -group [get_clocks clk_fe] -group [get_clocks clk_q]

# Busy sample
# One busy count bit is bounded by a fixed delay instead of its clocks.
set_max_delay 2000 -from [get_pins {u_rank_engine.busy_count[2]$_DFF_P_/CLK}]

set_min_delay 0 -from [get_clocks clk_q] -to [get_clocks clk_mc]
